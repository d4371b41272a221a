source flow/load.tcl
source flow/checks.tcl
read_db $out/place.odb
set view_model 1
read_constraints $sdc_file
set_wire_estimates
estimate_parasitics -placement
set corner $::env(VIEW_CORNER)
set role [dict get {ss slow tt typical ff fast} $corner]
file mkdir $out/views

# VIEWS
write_timing_model -scene $corner -library_name ${design}_$role -cell_name $design $out/views/${design}_$role.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
