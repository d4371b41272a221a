source flow/platform.tcl
foreach lib [cell_libs TT {L R SL}] {
  yosys read_liberty -overwrite -ignore_miss_func $lib
}
yosys write_verilog -noattr $::env(SCAN_MODELS)
