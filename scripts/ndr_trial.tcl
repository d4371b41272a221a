# Trial of the clock tree's non-default rule at the top: the rule that the tree builder left in the
# database goes back on the clock nets that it would serve, and the route stage's global route and
# one repair round run on a copy of the clock tree database, with buffer removal allowed or not
# (NDR_TRIAL_REMOVAL), and with the rule left off for comparison (NDR_TRIAL_RULE 0). Only logs and
# reports are written.
source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
read_db $::env(NDR_TRIAL_DB)
set ::clock_tree_built 1
read_constraints $sdc_file
source flow/scan_enable.tcl
set_wire_estimates
set_dont_use $dont_use_cells
set_thread_count 2
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# RULE
set rules [$block getNonDefaultRules]
puts "ndr trial: rules in the database: [lmap rule $rules {$rule getName}]"
if {![llength $rules]} {
  create_ndr -name clock_double_spacing -spacing *2
  set rules [$block getNonDefaultRules]
}
set rule [lindex $rules 0]
set ruled 0
foreach net [$block getNets] {
  if {!$::env(NDR_TRIAL_RULE) || [$net getSigType] ne "CLOCK"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  set buffers [lmap inst $loads {expr {[regexp {^clk(buf|load)_} [$inst getName]] ? $inst : [continue]}}]
  if {[llength $buffers] == 0} continue
  $net setNonDefaultRule $rule
  incr ruled
}
puts "ndr trial: rule [$rule getName] on $ruled clock nets that drive clock buffers"

# GLOBAL ROUTE AND ONE REPAIR ROUND
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -congestion_report_file $out/ndr_trial_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary $out/ndr_trial_global_route
set options [expr {$::env(NDR_TRIAL_REMOVAL) ? {} : {-skip_buffer_removal}}]
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin_ps {*}$options
repair_timing -hold -hold_margin $route_hold_margin_ps
detailed_placement
global_route -end_incremental -congestion_report_file $out/ndr_trial_congestion_repair.rpt
estimate_parasitics -global_routing
report_timing_summary $out/ndr_trial_repair
puts "ndr trial: repair round finished without a router error"
