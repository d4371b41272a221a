set label "flat timing"

proc fail {message} {
  global label
  puts "FAIL $label: $message"
  exit 1
}

# INPUTS
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_OUT FLAT_CORNER SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set label "flat timing $::env(SIGNOFF_MODE)/$::env(FLAT_CORNER)"
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF} {
  if {![file exists $::env($name)]} {
    fail "$name names no file ($::env($name))"
  }
}
set corner $::env(FLAT_CORNER)
if {$corner ni {ss ff}} {
  fail "FLAT_CORNER must be ss or ff"
}
set out $::env(FLAT_OUT)
file mkdir $out

# LIBRARIES
# The slice's own Liberty view stays unread, so that npa_slice links to its gate netlist.
source flow/platform.tcl
suppress_msg 1212 1111
foreach lib [cell_libs [string toupper $corner] {L R SL}] {
  read_liberty $lib
}
read_liberty $macro_lib

# NETLISTS
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design npa_top
set slices [get_cells -hierarchical -filter "ref_name == npa_slice"]
if {[llength $slices] != 8} {
  fail "found [llength $slices] npa_slice instances, not eight"
}
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
if {[llength $macros] != 16} {
  fail "found [llength $macros] register files, not sixteen"
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/npa_top.sdc
# The register files have a typical view only. The slice's own SDC derates them by 10% each
# way, and that SDC is not read here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
# OpenSTA passes no rising edge through an ICG whose test enable is held at 1, which would leave
# every gated register untimed in mode shift. The test enable only forces the gate open, and the
# clock path through the cell is the same either way, so the pin is taken as 0 here.
if {$::env(SIGNOFF_MODE) eq "shift"} {
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
}
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  read_sdc $::env(FLAT_EXTRA_SDC)
}

# ANNOTATION
# A driver whose net reaches no other pin, such as a dummy load of the clock tree, has no
# parasitics and is not counted.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set handle [open $out/annotation.rpt]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> total listed partial]} {
  fail "parasitic annotation report not understood"
}
set unannotated 0
set floating 0
foreach name [split [string trim $listed] \n] {
  set pin [get_pins [string trim $name]]
  if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
    incr unannotated
  } else {
    incr floating
  }
}
if {$unannotated + $floating != $total} {
  fail "parasitic annotation report lists [expr {$unannotated + $floating}] drivers, not $total"
}
if {$unannotated || $partial} {
  fail "$unannotated nets without parasitics and $partial partly annotated, see $out/annotation.rpt"
}

# SLACK
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/hold.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $out/hold_ends.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    fail "no constrained path was timed"
  }
}
puts "worst setup paths, $::env(SIGNOFF_MODE)/$corner:"
puts [exec head -n 12 $out/setup_ends.rpt]
puts "worst hold paths, $::env(SIGNOFF_MODE)/$corner:"
puts [exec head -n 12 $out/hold_ends.rpt]

# CLOCK SINKS
# Every register and latch clock pin and both clock pins of every register file, each once. A
# clock gate is part of the tree and is no sink.
set names {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend names [get_full_name $pin]
  }
}
foreach macro $macros {
  foreach name {rclk wclk} {
    if {[get_pins -quiet "[get_full_name $macro]/$name"] eq ""} {
      fail "register file [get_full_name $macro] has no pin $name"
    }
    lappend names "[get_full_name $macro]/$name"
  }
}
set names [lsort -unique $names]

# The reference of each clock is its earliest arrival on the port's own net, which includes the
# driving cell that the SDC puts on the port.
set handle [open $out/clock_sinks.rpt w]
puts $handle "# pin clock late_ps early_ps, at corner $corner in mode $::env(SIGNOFF_MODE)"
foreach clock {clk_core clk_fab} {
  set late {}
  set early {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $clock] -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend late $arrival
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  if {$late eq ""} {
    fail "the net of port $clock reaches no timed pin"
  }
  puts $handle [format "port %s %s %.1f %.1f" $clock $clock [tcl::mathfunc::min {*}$late] [tcl::mathfunc::min {*}$early]]
}
set unclocked 0
foreach name $names {
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $late] || abs($late) > 1e6} {
    incr unclocked
    puts $handle "unclocked $name clocks [llength $clocks] rise $late fall [get_property $pin arrival_max_fall]"
    continue
  }
  puts $handle [format "sink %s %s %.1f %.1f" $name [get_name $clocks] $late $early]
}
close $handle

# VERDICT
set handle [open $out/summary.txt w]
puts $handle [format "setup_ps %.1f\nhold_ps %.1f\nsetup_tns_ps %.1f\nsinks %d\nunclocked %d" $setup $hold $tns [llength $names] $unclocked]
close $handle
set figures [format "setup WNS %.1f ps (TNS %.1f ps), hold WNS %.1f ps, %d clock sinks" $setup $tns $hold [llength $names]]
if {$unclocked} {
  fail "$figures, of which $unclocked get no rising edge of exactly one clock, so their paths are untimed (see $out/clock_sinks.rpt)"
}
if {$setup < 0 || $hold < 0} {
  fail $figures
}
puts "PASS $label: $figures"
