# Run T3 only: its lock-up latches were created with the port's brackets in their names, which the
# parasitics of sign-off's power check could not match. The stitching now names them without
# brackets, and this renames them so in the routed top, then rewrites the netlist and parasitics
# as renamed.*, which then replace closed.*.
source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
read_db $out/closed.odb
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^lockup_scan_out\[([0-9]+)\]$} [$inst getName] -> bit]} {
    $inst rename lockup_scan_out_$bit
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[regexp {^lockup_scan_out\[([0-9]+)\](.*)$} [$net getName] -> bit rest]} {
    $net rename lockup_scan_out_$bit$rest
  }
}
if {$renamed != 16} {
  error "renamed $renamed lock-up latches, not 16"
}
write_db $out/renamed.odb
write_def $out/renamed.def
write_verilog $out/renamed.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/renamed.spef
