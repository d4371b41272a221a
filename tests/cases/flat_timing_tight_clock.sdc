# Bad input for scripts/flat_timing.tcl: 600 ps of setup uncertainty on clk_core, which the
# slice's tightest register paths cannot meet at 1.0 GHz.
set_clock_uncertainty -setup 600 [get_clocks clk_core]
