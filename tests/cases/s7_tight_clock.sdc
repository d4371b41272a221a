# Bad input for scripts/stage_slack.tcl: 130 ps of setup uncertainty on clk_core, 100 ps more than
# the SDC's, which takes the S7 registers of run 10 (338.7 ps) under the 250 ps reserve.
set_clock_uncertainty -setup 130 [get_clocks clk_core]
