# VIEWS OF THE ECO TOP
# The ECO top's LEF abstract and Liberty view of one corner (VIEW_CORNER), as flow/abstract.tcl
# writes the base top's, but with the ECO slice's view of that corner in place of the base
# slice's: flow/load.tcl reads the slice views that the settings name, which are the base ones.
# Unlike the base top's sessions, the typical one reads the slice's typical view too, so that
# the arcs into the slices (the slice scan inputs) are in the typical view as well.
source flow/platform.tcl
set design $::env(DESIGN)
set out $::env(BUILD_DIR)
source flow/settings/$design.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set role [dict get {ss slow tt typical ff fast} $corner]

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner
foreach lib [cell_libs [string toupper $corner] {L R SL}] {
  read_liberty -corner $corner $lib
}
read_liberty -corner $corner $macro_lib
set slice_view $::env(ECO_SLICE)/views/npa_slice_$role.lib
if {![file exists $slice_view]} {
  error "no ECO slice view $slice_view"
}
read_liberty -corner $corner $slice_view

source flow/checks.tcl
read_db $out/closed.odb

# CONSTRAINTS
# As in flow/abstract.tcl: no driving cell on any port, since write_timing_model would count its
# delay into every arc.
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

set block_views [list $slice_view]
source flow/view_arcs.tcl
