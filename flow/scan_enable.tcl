# Sign-off holds scan enable constant in both modes, so its own paths are never timed there. The
# flow leaves the port free, so that D and SI paths are both timed and repaired, and drops the
# port's setup budget, which would only grow the enable's buffer tree.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 {*}[at_mean_arrival clk_core] -max [get_ports scan_en]

# At a top the enable also reaches the fabric domain's flops, where the bound on crossings from
# the core clock would apply. Those paths are timed from the fabric clock instead.
if {[llength [get_clocks -quiet clk_fab]]} {
  set_input_delay 0 {*}[at_mean_arrival clk_fab] -max -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_fab]
}
