# Holds a placed database and the flow's settings to the floorplan and scan targets of its level.
# Usage: openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_DB naming the globally
# placed database, CHECK_FLOORPLAN the floorplan database before it and CHECK_SETTINGS the
# level's settings file.

foreach name {CHECK_DB CHECK_FLOORPLAN CHECK_SETTINGS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name does not name a file"
    exit 1
  }
}
source flow/platform.tcl
source $::env(CHECK_SETTINGS)
source flow/checks.tcl
source flow/reports.tcl
source flow/scan_chains.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set faults {}
set passed 0

proc expect {condition message} {
  global faults passed
  if {[uplevel 1 [list expr $condition]]} {
    incr passed
  } else {
    lappend faults $message
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

if {$level eq "slice"} {
  # TARGETS IN THE SETTINGS
  expect {$core_utilization == 0.46} "starting utilization is set to $core_utilization, not 0.46"
  expect {$core_aspect == 0.5} "core aspect is set to $core_aspect, not 2:1"
  expect {$signal_layers eq {M2 M6}} "signal layers are set to $signal_layers, not M2 to M6"
  expect {[lindex $clock_layers end] eq "M6"} "clock layers end on [lindex $clock_layers end], not M6"
  expect {[dict keys $scan_chains] eq {clk_core} && [llength [dict get $scan_chains clk_core]] == 2} \
    "scan chains are set to $scan_chains, not two on clk_core"

  # CORE AND UTILIZATION
  set figures [area_figures]
  set aspect [expr {double([$core dy]) / [$core dx]}]
  expect {abs($aspect - 0.5) < 0.01} [format "core aspect is %.3f, not 0.5" $aspect]
  set placed_utilization [dict get $figures utilization_pct]
  expect {$placed_utilization <= $max_utilization} [format "placed utilization is %.1f%%, above %s%%" $placed_utilization $max_utilization]
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $::env(CHECK_FLOORPLAN)
  set utilization [dict get [area_figures [[$floorplan getChip] getBlock]] utilization_pct]
  expect {abs($utilization - 46.0) <= 1.0} [format "utilization at floorplan is %.1f%%, not near 46%%" $utilization]

  # MACROS
  # The side that a macro's pin wall faces is taken from its placed signal pins.
  proc pin_wall {macro} {
    set box [$macro getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set east 0
    set west 0
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      if {([$pin xMin] + [$pin xMax]) / 2 > $middle} { incr east } else { incr west }
    }
    if {$east && !$west} { return east }
    if {$west && !$east} { return west }
    return mixed
  }
  set matrix [find_blocks $matrix_macro]
  set taps [find_blocks $taps_macro]
  expect {[llength $matrix] == 1 && [llength $taps] == 1} "expected one matrix and one taps macro"
  if {[llength $matrix] == 1 && [llength $taps] == 1} {
    expect {[$matrix getOrient] eq "MY"} "matrix macro is [$matrix getOrient], not MY"
    expect {[pin_wall $matrix] eq "east"} "matrix macro pins face [pin_wall $matrix], not east"
    expect {[[$matrix getBBox] xMin] == [$core xMin]} "matrix macro is not flush with the west edge"
    expect {[$taps getOrient] eq "R0"} "taps macro is [$taps getOrient], not R0"
    expect {[pin_wall $taps] eq "west"} "taps macro pins face [pin_wall $taps], not west"
    set across [expr {double([[$taps getBBox] xMin] - [$core xMin]) / [$core dx]}]
    expect {abs($across - 0.66) < 0.05} [format "taps macro stands %.2f across, not about two thirds" $across]

    # KEEP-OUTS AND HOLD BANDS
    # No row comes within the halo of a macro, and a screened band stands in front of each pin wall.
    foreach macro [list $matrix $taps] {
      set box [$macro getBBox]
      set halo [expr {round($macro_halo * 1000) - 1}]
      foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < [$box xMax] + $halo && [$r xMax] > [$box xMin] - $halo &&
            [$r yMin] < [$box yMax] + $halo && [$r yMax] > [$box yMin] - $halo} {
          lappend faults "row [$row getName] enters the halo of [$macro getName]"
          break
        }
      }
      set wall [expr {[pin_wall $macro] eq "east" ? [$box xMax] : [$box xMin]}]
      set screened 0
      foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        set near [expr {[pin_wall $macro] eq "east" ? [$b xMin] - $wall : $wall - [$b xMax]}]
        if {$near >= 0 && $near <= 2 * round($macro_halo * 1000) &&
            [$b xMax] - [$b xMin] >= round($hold_band_width * 1000) - 1 &&
            [$b yMin] <= [$box yMin] && [$b yMax] >= [$box yMax] &&
            [$blockage getMaxDensity] <= $hold_band_density * 100} {
          set screened 1
        }
      }
      expect {$screened} "no screened hold band in front of the pin wall of [$macro getName]"
    }
  }

  # SCAN CHAINS
  set chained {}
  foreach chain [dict get $scan_chains clk_core] {
    if {[catch {trace_scan_chain $chain} flops]} {
      lappend faults "scan chain $chain: $flops"
      continue
    }
    dict set chained $chain [llength $flops]
  }
  set flops [llength [scan_flops]]
  set total [tcl::mathop::+ 0 {*}[dict values $chained]]
  expect {[dict size $chained] == 2} "found [dict size $chained] scan chains, not two"
  expect {$total == $flops} "chains hold $total flops of $flops"
  if {[dict size $chained] == 2} {
    set lengths [dict values $chained]
    expect {abs([lindex $lengths 0] - [lindex $lengths 1]) <= 1} "chains are unbalanced: $lengths"
  }

} else {
  # TOP TARGETS
  expect {$signal_layers eq {M2 M7}} "signal layers are set to $signal_layers, not M2 to M7"
  set aspect [expr {double([$core dy]) / [$core dx]}]
  expect {abs($aspect - 2.0 / 3.0) < 0.01} [format "core aspect is %.3f, not 3:2" $aspect]
  set utilization [dict get [area_figures] utilization_pct]
  set placed_utilization $utilization

  # SLICES
  # Slices 0 to 3 stand in the west column and 4 to 7 mirrored in the east one, north to south.
  set slices [find_blocks $slice_pattern]
  expect {[llength $slices] == 8} "found [llength $slices] slices, not eight"
  set column_boxes {}
  foreach slice $slices {
    regexp {([0-9]+)\D*$} [$slice getName] -> index
    set box [$slice getBBox]
    if {$index < 4} {
      expect {[$slice getOrient] eq "R0"} "slice $index is [$slice getOrient], not R0"
      expect {[$box xMin] == [$core xMin]} "slice $index is not on the west edge"
    } else {
      expect {[$slice getOrient] eq "MY"} "slice $index is [$slice getOrient], not MY"
      expect {[$box xMax] == [$core xMax]} "slice $index is not on the east edge"
    }
    dict lappend column_boxes [expr {$index / 4}] [list $index [$box yMin] [$box yMax]]
  }
  dict for {column boxes} $column_boxes {
    set boxes [lsort -integer -index 0 $boxes]
    for {set row 1} {$row < [llength $boxes]} {incr row} {
      set channel [expr {[lindex $boxes $row-1 1] - [lindex $boxes $row 2]}]
      expect {$channel >= 0 && $channel <= 12000} "channel above slice [lindex $boxes $row 0] is [um $channel] um"
    }
  }

  # PIN SIDES
  # Sample and tap pins stand on the north edge in slice order, status pins west in the channel
  # between slice rows two and three, and the rest of the ports south.
  set pin_x {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set side [pin_side $box]
      if {[regexp {^(smp|tap)_(valid|data)\[([0-9]+)\]$} $name -> group kind bit]} {
        set slice [expr {$kind eq "valid" ? $bit : $bit / ($group eq "smp" ? 16 : 52)}]
        dict lappend pin_x $slice [$box xMin]
        set expected north
      } elseif {$name eq "clk_core"} {
        set expected north
      } elseif {[string match sts_* $name]} {
        set expected west
        set slice_1 [[lindex $slices 1] getBBox]
        set slice_2 [[lindex $slices 2] getBBox]
        if {[$box yMin] < [$slice_2 yMax] || [$box yMax] > [$slice_1 yMin]} {
          lappend faults "status pin $name is outside the channel between slice rows two and three"
        }
      } else {
        set expected south
      }
      if {$side ne $expected} {
        lappend faults "pin $name is on the $side edge, not $expected"
      }
    }
  }
  for {set slice 1} {$slice < 8} {incr slice} {
    set previous [tcl::mathfunc::max {*}[dict get $pin_x [expr {$slice - 1}]]]
    set current [tcl::mathfunc::min {*}[dict get $pin_x $slice]]
    expect {$previous < $current} "sample and tap pins of slice $slice are not east of slice [expr {$slice - 1}]"
  }
  # SCAN CHAINS
  # The top's own chains are traced, and each slice chain leaves through a lock-up latch.
  set chained {}
  dict for {clock chains} $scan_chains {
    foreach chain $chains {
      if {[catch {trace_scan_chain $chain} flops]} {
        lappend faults "scan chain $chain: $flops"
        continue
      }
      dict set chained $chain [llength $flops]
    }
  }
  set flops [llength [scan_flops]]
  set total [tcl::mathop::+ 0 {*}[dict values $chained]]
  expect {$total == $flops} "chains hold $total flops of $flops"
  for {set bit 0} {$bit < 16} {incr bit} {
    set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set latch 0
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      if {[$iterm isOutputSignal] && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
        set latch 1
      }
    }
    expect {$latch} "scan_out\[$bit\] is not driven by a lock-up latch"
  }
}

# PINS AND LAYERS
set top_name [lindex $signal_layers end]
set supply_name [expr {$level eq "slice" ? "M6" : "M9"}]
set top_level [lsearch [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}] $top_name]
set supply_level [lsearch [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}] $supply_name]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set layer_index [lsearch [lmap item [[ord::get_db_tech] getLayers] {$item getName}] [$layer getName]]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
      if {$layer_index > $limit} {
        lappend faults "pin [$bterm getName] is on [$layer getName], above the level's top layer"
      }
    }
    if {[$bterm getSigType] in {POWER GROUND} || $level ne "slice"} continue
    set side [pin_side [$pin getBBox]]
    if {$side ne "east"} {
      lappend faults "pin [$bterm getName] is on the $side edge, not east"
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [lsearch [lmap item [[ord::get_db_tech] getLayers] {$item getName}] [$layer getName]] > $supply_level} {
        lappend faults "supply wire of [$net getName] on [$layer getName], above $supply_name"
        break
      }
    }
  }
}
incr passed

foreach fault $faults {
  puts "FAIL $fault"
}
puts [format "check_floorplan: %d checks passed, %d failed; core %.2f x %.2f um, utilization %.1f%% at floorplan and %.1f%% placed, chains %s" \
  $passed [llength $faults] [um [$core dx]] [um [$core dy]] $utilization $placed_utilization $chained]
if {[llength $faults]} {
  exit 1
}
