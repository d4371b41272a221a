# HOLD BUFFERS ON THE ROUTED DATABASE
# The closure's swaps keep every wire, and a hold miss that they leave needs delay on the path.
# This session adds hold buffers to the closed database as a scripted ECO: the buffers are
# chosen on the extracted parasitics at every corner, placed with every other cell locked, and
# only the nets whose pins changed are routed again. Where the detailed router stops on a pin
# without an access point (DRT-1231), the wires of the nets that it names are destroyed too and it
# runs again. With no hold miss left, the closed database stays as the swaps wrote it.
source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/stream.tcl
source flow/eco_route.tcl
read_db $out/closed.odb
set ::clock_tree_built 1
read_constraints $sdc_file
source flow/scan_enable.tcl
set_wire_estimates
set_dont_use $dont_use_cells
set_thread_count $route_threads
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach corner {ss ff} {
  read_spef -corner $corner $out/closed.spef
}
set block [ord::get_db_block]

set worst [tcl::mathfunc::min {*}[lmap corner {ss ff} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]
}]]
if {$worst >= 0} {
  puts [format "closure hold: no hold miss on the closed database (worst %.1f ps), no buffer added" $worst]
  write_figures $out/closure_hold_summary.rpt [dict create hold_buffers 0 hold_wns_ps $worst]
  exit
}
puts [format "closure hold: worst hold slack %.1f ps on the closed database" $worst]
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $out/closure_hold_start.rpt

# GUIDES
# The closed database has wires but no guides. Every net is routed globally once, so that the
# detailed router has a guide for each net and the incremental router a routing to update.
remove_fillers
eco_start_state
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -congestion_report_file $out/closure_hold_congestion.rpt
global_route -start_incremental

# BUFFERS
# Only hold buffers come in. The margin is small, since the parasitics are extracted.
set before [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -hold_margin $closure_hold_buffer_margin_ps -setup_margin $closure_hold_buffer_setup_margin_ps
set ::eco_new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $before} {
    lappend ::eco_new_cells [$inst getName]
  }
}
puts "closure hold: [llength $::eco_new_cells] hold buffers"
# T8's hold buffers among the port buffers kept 5 M2 shorts through the routing rounds; they
# move to sparser rows nearby first (eco_spread).
set ::eco_spread_cells $::eco_new_cells
eco_legalize
set rerouted [eco_changed_nets]
puts "closure hold: [llength $rerouted] nets to route"
global_route -end_incremental -congestion_report_file $out/closure_hold_congestion_incremental.rpt

# DETAILED ROUTE
set violations [eco_detailed_route $out/closure_hold_route]
if {[check_antennas -report_file $out/closure_hold_antenna.rpt]} {
  error "antenna violations after the hold buffers' route, see $out/closure_hold_antenna.rpt"
}

# FILLERS
filler_placement $filler_cells
check_placement
global_connect
check_supplies

# DATABASE, NETLIST AND DEF
# All three are written before extraction, which drops the router's patches.
write_db $out/closed.odb
write_def $out/closed.def
write_verilog $out/closed.v

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/closed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/closed.spef
}
report_timing_summary $out/closure_hold
report_clock_sinks $out/closure_hold
tee -quiet -file $out/closure_hold_slew.rpt {report_check_types -max_slew -max_capacitance -violators}
eco_figures $out/closure_hold_summary.rpt [dict create hold_buffers [llength $::eco_new_cells] router_violations $violations]
save_layout_image $out/closed.png

# GDS
write_stream $out/closed.def $out/closed.gds

if {$violations > 0} {
  error "$violations routing violations remain after the hold buffers, see $out/closure_hold_route.drc.rpt"
}
