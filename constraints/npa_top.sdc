if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not $mode"
}

# CLOCK CLK_CORE
if {$mode eq "func"} {
  create_clock -name clk_core -period 1000 [get_ports clk_core]
} else {
  create_clock -name clk_core -period 10000 [get_ports clk_core]
}
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# CLOCK CLK_FAB
if {$mode eq "func"} {
  create_clock -name clk_fab -period 2500 [get_ports clk_fab]
} else {
  create_clock -name clk_fab -period 10000 [get_ports clk_fab]
}
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_fab}]
}

# CLOCK CROSSINGS
# The domains meet only in the FIFOs' Gray pointers and data and in the reset synchronizers,
# which accept any phase. Each crossing keeps a bound of 1.0 ns without clock latency, so the bits
# of a pointer arrive within one core cycle of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# The clocks are asynchronous, so a hold check between them has no meaning. The bounds above stay.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# TEST CONTROLS
# Scan enable and test mode are low in functional mode and high while shifting.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
# The session that writes the top's timing views sets view_model. No port then has a driving
# cell, because write_timing_model would count the driver's delay into every arc of the model.
if {![info exists ::view_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ASYNCHRONOUS RESETS
# Each reset input is asynchronous and enters its own domain's synchronizer. It is bounded like a
# crossing, and a hold check on it would have no meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fab]
# Scan bits 0 to 17 are the slice chains and the top's core chains, 18 and 19 its fabric chains.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 18} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set fabric_scan_in [get_ports {scan_in[18] scan_in[19]}]
set fabric_scan_out [get_ports {scan_out[18] scan_out[19]}]
set core_inputs [get_ports [concat smp_* scan_en test_mode $core_scan_in]]
set core_outputs [get_ports [concat tap_* $core_scan_out]]
set status_inputs [get_ports sts_ready]
set status_outputs [get_ports {sts_valid sts_data*}]
set context_inputs [get_ports {ctx_in_valid ctx_in_data* ctx_out_ready}]
set context_outputs [get_ports {ctx_in_ready ctx_out_valid ctx_out_data*}]
if {$mode eq "func"} {
  set_input_delay 400 {*}$core_clock -max [get_ports smp_*]
  set_output_delay 450 {*}$core_clock -max [get_ports tap_*]
  set_input_delay 1000 {*}$fabric_clock -max $status_inputs
  set_output_delay 1000 {*}$fabric_clock -max $status_outputs
  set_input_delay 1250 {*}$fabric_clock -max $context_inputs
  set_output_delay 1250 {*}$fabric_clock -max $context_outputs
  # Test ports carry no functional traffic, so each gets the 50 ps of the specification's test
  # port budget outside, inputs and outputs alike. A slice chain leaves through a lock-up latch
  # that opens half a cycle late and then crosses the spine to the south edge.
  set_input_delay 50 {*}$core_clock -max [get_ports [concat scan_en test_mode $core_scan_in]]
  set_output_delay 50 {*}$core_clock -max [get_ports $core_scan_out]
  set_input_delay 50 {*}$fabric_clock -max $fabric_scan_in
  set_output_delay 50 {*}$fabric_clock -max $fabric_scan_out
} else {
  set_input_delay 3000 {*}$core_clock -max $core_inputs
  set_output_delay 3000 {*}$core_clock -max $core_outputs
  set_input_delay 3000 {*}$fabric_clock -max [concat $status_inputs $context_inputs $fabric_scan_in]
  set_output_delay 3000 {*}$fabric_clock -max [concat $status_outputs $context_outputs $fabric_scan_out]
}
set_input_delay 0 {*}$core_clock -min $core_inputs
set_output_delay 0 {*}$core_clock -min $core_outputs
set_input_delay 0 {*}$fabric_clock -min [concat $status_inputs $context_inputs $fabric_scan_in]
set_output_delay 0 {*}$fabric_clock -min [concat $status_outputs $context_outputs $fabric_scan_out]
# A reset input starts from its own clock with no delay outside, so the bound above holds it.
set_input_delay 0 {*}$core_clock [get_ports rst_core_n]
set_input_delay 0 {*}$fabric_clock [get_ports rst_fab_n]
