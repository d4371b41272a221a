source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/scan_chains.tcl
read_db $out/global_place.odb
read_constraints $sdc_file
apply_reserve
# Scan enable stays free in the flow, so shift paths are timed and get hold repair as well.
unset_case_analysis [get_ports scan_en]
check_constrained
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# HOLD BUFFER BANDS
# The bands screened global placement only. The detailed placer treats every blockage as hard
# and would keep the hold buffers out of them, so they are removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
if {![info exists repair_design_options]} {
  set repair_design_options {}
}
repair_design {*}$repair_design_options
detailed_placement
check_placement

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one, each aware of the other.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement
optimize_mirroring

# CHECKS
estimate_parasitics -placement
check_constrained
check_macros
global_connect
check_supplies
write_scan_chains $out/scan_chains.rpt $scan_chains
write_db $out/place.odb

# REPORTS
report_timing_summary $out/place
report_congestion $out/place
set figures [area_figures]
write_figures $out/place_area.rpt $figures
if {[dict get $figures slvt_pct] > 32.0} {
  error "SLVT is [format %.1f [dict get $figures slvt_pct]]% of cells"
}
save_layout_image $out/place.png
