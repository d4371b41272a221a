source flow/cts.tcl

# HOLD ON PLACEMENT ESTIMATES
# The top's scan shift links leave the tree with 0 to 30 ps of hold at FF, so the route stage's
# margin takes about 27,000 hold buffers. On global routes the resizer had not finished that after
# 45 minutes (T11d, 8,109 endpoints); on placement estimates, as in T9's clock tree stage
# (27,758 hold buffers in 1,628 s for the whole stage), it is quick, and the balance on global
# routes below then sees the buffers' load. The route stage repairs what is left.
estimate_parasitics -placement
repair_timing -hold -hold_margin $route_hold_margin_ps {*}$route_hold_options
detailed_placement
check_placement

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
puts "balance on global routes: $added clock buffers added, net of those removed"

# Timing is repaired on global-route parasitics in the route stage, which routes again from this
# placement. A repair here, after the balance rounds, stopped on the parasitic estimates (EST-0104).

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
