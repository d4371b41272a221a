# PARASITICS AND REPORTS OF THE CLOSED DATABASE
# The closure's last session (flow/closure.tcl runs it after flow/closure_write.tcl): the closed
# database is read as written, extracted, and reported. An extraction in the session that read the
# routed DEF gave run 20's closed top setup +21.0 ps at SS and hold +33.0 ps at FF; this one gives
# +13.2 ps and +32.5 ps, which sign-off's own extraction gives too.
source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
read_db $out/closed.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_thread_count $route_threads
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
