source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/stream.tcl
read_physical_views
read_def $out/closed.def
set ::clock_tree_built 1
read_constraints $sdc_file
set_thread_count $route_threads
global_connect
check_supplies

# DATABASE, NETLIST AND PARASITICS
write_db $out/closed.odb
write_verilog $out/closed.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/closed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/closed.spef
}
report_timing_summary $out/closure
report_clock_sinks $out/closure
tee -quiet -file $out/closure_slew.rpt {report_check_types -max_slew -max_capacitance -violators}
set swapped [llength [split [string trim [exec cat $out/closure_swaps.rpt]] \n]]
write_figures $out/closure_summary.rpt [dict merge [dict create cells_swapped $swapped] [area_figures]]
save_layout_image $out/closed.png

# GDS
write_stream $out/closed.def $out/closed.gds
