set faults {}
set figures {}

proc um2 {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

foreach name {OUTLINE_SLICE_SYNTH OUTLINE_SLICE_FLOORPLAN OUTLINE_TOP_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL outline: $name names no file"
    exit 1
  }
}

# SLICE STARTING UTILIZATION
# The judged figure is that of the netlist that enters placement, which is the synthesized one
# after scan replacement at the floorplan. The synthesized netlist alone is reported beside it.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(OUTLINE_SLICE_FLOORPLAN)
set block [[$db getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set area [dict create cells 0.0 taps 0.0 macros 0.0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set area macros [expr {[dict get $area macros] + [um2 $master]}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict set area taps [expr {[dict get $area taps] + [um2 $master]}]
  } else {
    dict set area cells [expr {[dict get $area cells] + [um2 $master]}]
    incr cells
  }
}
set placed_area [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100.0 * $placed_area / $core_area}]
if {$cells == 0 || [dict get $area macros] == 0} {
  lappend faults "no cells or no macros in $::env(OUTLINE_SLICE_FLOORPLAN)"
}

set handle [open $::env(OUTLINE_SLICE_SYNTH)]
set synth_area 0.0
set synth_cells 0
set unknown {}
while {[gets $handle line] >= 0} {
  if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s+\($} $line -> master_name]} continue
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    lappend unknown $master_name
  } elseif {![$master isBlock]} {
    set synth_area [expr {$synth_area + [um2 $master]}]
    incr synth_cells
  }
}
close $handle
if {[llength $unknown]} {
  lappend faults "[llength $unknown] instances of the synthesized netlist have no LEF view, first [lindex $unknown 0]"
}
if {$synth_cells == 0} {
  lappend faults "no cells found in $::env(OUTLINE_SLICE_SYNTH)"
}
set synth_utilization [expr {100.0 * ($synth_area + [dict get $area taps] + [dict get $area macros]) / $core_area}]

lappend figures [format "slice starting utilization %.2f%% (%d cells %.0f um2, macros %.0f um2, taps %.0f um2, core %.2f x %.2f um), %.2f%% with the %d cells of the synthesized netlist before scan replacement" \
  $utilization $cells [dict get $area cells] [dict get $area macros] [dict get $area taps] \
  [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] $synth_utilization $synth_cells]
set target_utilization 46.0
set utilization_tolerance 1.0
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  lappend faults [format "slice starting utilization %.2f%% is not within %.1f of %.0f%%" $utilization $utilization_tolerance $target_utilization]
}

# CHANNELS BETWEEN SLICES
# A channel is the gap between two slices of one column, that is two slices that overlap in x
# with no slice between them. The spine between the columns is no channel.
set top [odb::dbDatabase_create]
odb::read_db $top $::env(OUTLINE_TOP_DB)
set slices {}
foreach inst [[[$top getChip] getBlock] getInsts] {
  if {[[$inst getMaster] getName] eq "npa_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  lappend faults "found [llength $slices] slices in $::env(OUTLINE_TOP_DB), not eight"
}
set channels {}
foreach lower $slices {
  set below [$lower getBBox]
  set nearest ""
  foreach upper $slices {
    set above [$upper getBBox]
    if {$upper eq $lower || [$above xMin] >= [$below xMax] || [$above xMax] <= [$below xMin]} continue
    if {[$above yMin] < [$below yMax]} continue
    if {$nearest eq "" || [$above yMin] < [[$nearest getBBox] yMin]} {
      set nearest $upper
    }
  }
  if {$nearest eq ""} continue
  set gap [expr {([[$nearest getBBox] yMin] - [$below yMax]) / 1000.0}]
  lappend channels [list [$lower getName] [$nearest getName] $gap]
}
foreach slice $slices {
  foreach other $slices {
    if {[$slice getName] >= [$other getName]} continue
    set a [$slice getBBox]
    set b [$other getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "slices [$slice getName] and [$other getName] overlap"
    }
  }
}
if {[llength $slices] == 8 && [llength $channels] != 6} {
  lappend faults "found [llength $channels] channels between slices, not six in two columns of four"
}
set max_channel_um 12.0
set widest 0.0
foreach channel $channels {
  lassign $channel lower upper gap
  puts [format "channel between %s and %s: %.3f um" $lower $upper $gap]
  set widest [expr {max($widest, $gap)}]
  if {$gap > $max_channel_um} {
    lappend faults [format "channel between %s and %s is %.3f um, above %.0f um" $lower $upper $gap $max_channel_um]
  }
}
lappend figures [format "widest channel between slices %.3f um of %d" $widest [llength $channels]]

# VERDICT
foreach fault $faults {
  puts "FAIL outline: $fault"
}
if {[llength $faults]} {
  puts "FAIL outline: [join $figures {; }]"
  exit 1
}
puts "PASS outline: [join $figures {; }]"
