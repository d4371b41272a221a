source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/stream.tcl
source flow/scan_chains.tcl
source flow/eco_route.tcl
set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $sdc_file
source flow/scan_enable.tcl
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
eco_start_state

# GLOBAL ROUTE
# The start database has wires but no guides. Every net is routed globally once, so that the
# detailed router has a guide for each net and the incremental router a routing to update.
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -congestion_report_file $out/eco_congestion.rpt
global_route -start_incremental

# PATCH
source $::env(ECO_PATCH)
foreach name $::eco_dead_cells {
  odb::dbInst_destroy [$block findInst $name]
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# PLACEMENT AND GLOBAL ROUTE
eco_legalize
set rerouted [eco_changed_nets]
puts "eco: [llength $rerouted] nets to route"
global_route -end_incremental -congestion_report_file $out/eco_congestion_incremental.rpt

# DETAILED ROUTE
set violations [eco_detailed_route $out/eco_route]
if {[check_antennas -report_file $out/eco_antenna.rpt]} {
  error "antenna violations after the ECO route, see $out/eco_antenna.rpt"
}

# FILLERS
filler_placement -prefix ECO_FILLER_ $filler_cells
check_placement
global_connect
check_supplies

# DATABASE, NETLIST AND DEF
# All three are written before extraction, which drops the router's patches.
write_db $out/closed.odb
write_def $out/closed.def
write_verilog $out/closed.v
write_scan_chains $out/scan_chains.rpt $scan_chains

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/closed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/closed.spef
}
report_timing_summary $out/closed
report_clock_sinks $out/closed
tee -quiet -file $out/closed_slew.rpt {report_check_types -max_slew -max_capacitance -violators}
eco_figures $out/eco_summary.rpt [dict create router_violations $violations]
save_layout_image $out/closed.png

# GDS
write_stream $out/closed.def $out/closed.gds

if {$violations > 0} {
  error "$violations routing violations remain, see $out/eco_route.drc.rpt"
}
