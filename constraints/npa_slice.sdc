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
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# TEST CONTROLS
# Scan enable and test mode are low in functional mode and high while shifting.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
# The session that writes the slice's timing model sets view_model. No port then has a driving
# cell, because write_timing_model would count the driver's delay into every arc of the model.
if {![info exists ::view_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
}
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has a typical view only, so it is derated by 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT BUDGETS
# Budget from top register to slice pin: 60 ps clock to output, 150 ps across the spine with
# repeaters and 40 ps of latency between the top's and the slice's registers, 250 ps in all.
# The way back is 150 ps of spine, 60 ps of setup and the same 40 ps. Shift mode adds 0.5 ns
# for the spine and the lock-up latch to the top's 3.0 ns outside budget.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
if {$mode eq "func"} {
  set port_budget 250
} else {
  set port_budget 3500
}
set core_inputs [get_ports {rst_n smp_* cfg_* ctx_req_valid ctx_req_write ctx_req_sel ctx_req_last
  ctx_req_addr* ctx_req_wdata* scan_en test_mode scan_in*}]
set core_outputs [get_ports {tap_* evt_* ctx_req_ready ctx_rsp_* spare_out* scan_out*}]
set_input_delay $port_budget {*}$core_clock -max $core_inputs
set_input_delay 0 {*}$core_clock -min $core_inputs
set_output_delay $port_budget {*}$core_clock -max $core_outputs
set_output_delay 0 {*}$core_clock -min $core_outputs
