source flow/cts.tcl

# BALANCE ON GLOBAL ROUTES
# The tree above is balanced on placement estimates, which the routed top did not keep: its
# registers came about 40 ps early against the slices and the longest chains 25 ps late. A trial
# global route measures the clock on routed wires, and the chains and the register tree are
# balanced again on it before any repair that depends on the skew.
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -congestion_report_file $out/cts_congestion.rpt
estimate_parasitics -global_routing
report_clock_sinks $out/cts_global_route
report_timing_summary $out/cts_global_route

set port_net [[[ord::get_db_block] findBTerm $block_clock_pin] getNet]
set ::block_root_net [[[[ord::get_db_block] findInst clkbuf_root] findITerm Y] getNet]
set block_iterms [lmap slice [find_blocks $slice_pattern] {$slice findITerm $block_clock_pin}]
set added [route_balance_block_clocks $port_net $block_iterms clk_core \
  [view_clock_window $block_view_slow $block_clock_pin] $block_clock_tolerance_ps $block_route_rounds]
puts "balance on global routes: $added clock buffers added"

# REPAIR ON GLOBAL ROUTES
# The repair starts from a complete global route, since after the incremental rounds above
# repair_timing refused the parasitic estimates (EST-0104).
global_route -congestion_report_file $out/cts_congestion_balanced.rpt
estimate_parasitics -global_routing
report_clock_sinks $out/cts_global_route_rerouted
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps {*}$route_repair_options
repair_timing -hold -hold_margin $route_hold_margin_ps
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/cts_congestion_repair.rpt
estimate_parasitics -global_routing

# CHECKS
check_constrained
global_connect
check_supplies
write_db $out/cts.odb

# REPORTS
report_timing_summary $out/cts_global_route_balanced
set sinks [report_clock_sinks $out/cts_global_route_balanced]
if {[dict get $sinks insertion_max_ps] > $max_insertion_ps} {
  error "clock insertion delay on global routes is [dict get $sinks insertion_max_ps] ps, above $max_insertion_ps ps"
}
if {[dict get $sinks skew_ps] > $max_skew_ps} {
  error "clock skew on global routes is [dict get $sinks skew_ps] ps, above $max_skew_ps ps"
}
