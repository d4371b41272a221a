source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/stream.tcl
read_db $out/final.odb
set ::clock_tree_built 1
read_constraints $sdc_file
source flow/scan_enable.tcl
set_wire_estimates
set_dont_use $dont_use_cells
set_thread_count $route_threads
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# MARGINS
set closure_slew_margin_pct 10
set closure_setup_margin_ps 5
set closure_hold_margin_ps 10

# EXTRACTED PARASITICS
foreach corner {ss ff} {
  read_spef -corner $corner $out/final.spef
}
report_timing_summary $out/closure_start

# NET SIGNATURES
# A net whose pins change or move loses its wires before detailed routing, so that the router
# connects it afresh. Every other wire stays as routed.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# REPAIR
# Slew is repaired with a margin against the limits, since the extracted wires are longer than
# the router's estimates, and setup with a small margin at the slow corner. Hold keeps its margin.
set start [net_signatures]
remove_fillers
global_route -start_incremental

# Every placed cell is locked through the repair, so that legalization moves only new and resized
# cells. Moving the others changed a thousand nets, and the router then found no access to a pin.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters $inst [[$inst getMaster] getName]
    $inst setPlacementStatus LOCKED
  }
}
repair_design -slew_margin $closure_slew_margin_pct -cap_margin $closure_slew_margin_pct
repair_timing -setup -setup_margin $closure_setup_margin_ps
repair_timing -hold -hold_margin $closure_hold_margin_ps
dict for {inst master} $masters {
  if {[[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
dict for {inst master} $masters {
  $inst setPlacementStatus PLACED
}
check_placement
set changed 0
dict for {name pins} [net_signatures] {
  if {![dict exists $start $name] || [dict get $start $name] ne $pins} {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "closure: $changed nets to route again"
global_route -end_incremental -congestion_report_file $out/closure_congestion.rpt

# DETAILED ROUTE
# A pin that the router finds no access to after the repair loses the wires of its instance's
# nets, and the route runs again, at most three times.
for {set attempt 0} {1} {incr attempt} {
  if {![catch {tee -variable route_messages [list detailed_route -output_drc $out/closure_drc.rpt -verbose 1]} message]} break
  if {$attempt >= 2 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    error $message
  }
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  puts "closure: no access to $pin, routing the nets of [$inst getName] again"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set violations [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $route_messages] end]
if {$violations eq ""} {
  error "the detailed router reported no violation count"
}
if {[check_antennas -report_file $out/closure_antenna.rpt]} {
  error "antenna violations remain after detailed routing, see $out/closure_antenna.rpt"
}

# FILLERS
set area [area_figures]
filler_placement $filler_cells
check_placement
global_connect
check_supplies

# DATABASE, NETLIST AND PARASITICS
write_db $out/closed.odb
write_def $out/closed.def
write_verilog $out/closed.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/closed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/closed.spef
}
report_timing_summary $out/closure
report_clock_sinks $out/closure
write_figures $out/closure_summary.rpt [dict merge [dict create router_violations $violations nets_rerouted $changed] $area]
save_layout_image $out/closed.png

# GDS
write_stream $out/closed.def $out/closed.gds

if {$violations > 0} {
  error "$violations routing violations remain, see $out/closure_drc.rpt"
}
