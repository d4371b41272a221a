source flow/load.tcl
source flow/checks.tcl
read_db $out/closed.odb
set corner $::env(VIEW_CORNER)
set role [dict get {ss slow tt typical ff fast} $corner]

# CONSTRAINTS
# With view_model set, the SDC puts no driving cell on any port, because write_timing_model
# would count the driver's delay into every arc of the model.
set view_model 1
set ::clock_tree_built 1
read_constraints $sdc_file
read_spef -corner $corner $out/closed.spef

# VIEWS
file mkdir $out/views
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
set view $out/views/${design}_$role.lib
write_timing_model -scene $corner -library_name ${design}_$role -cell_name $design $view.model

set block_views {}
if {[info exists extra_libs]} {
  foreach {lib_corner lib} $extra_libs {
    if {$lib_corner eq $corner} {
      lappend block_views $lib
    }
  }
}
source flow/view_arcs.tcl
