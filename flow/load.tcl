source flow/platform.tcl
set design $::env(DESIGN)
set out $::env(BUILD_DIR)
source flow/settings/$design.tcl
set_thread_count $thread_count

# BLOCK VIEWS
# A session on the ECO top (flow/route_full.tcl after flow/eco_top.tcl) reads the views and layout
# of the block in BLOCK_VIEWS_DIR, the ECO slice, in place of those that the settings name.
if {[info exists ::env(BLOCK_VIEWS_DIR)]} {
  if {![info exists extra_lefs]} {
    error "BLOCK_VIEWS_DIR is set, but $design has no block views"
  }
  set block_dir $::env(BLOCK_VIEWS_DIR)
  set extra_lefs [list $block_dir/views/npa_slice.lef]
  set extra_libs [list ss $block_dir/views/npa_slice_slow.lib tt $block_dir/views/npa_slice_typical.lib \
    ff $block_dir/views/npa_slice_fast.lib]
  set extra_gds [list $block_dir/closed.gds]
  set block_view_slow $block_dir/views/npa_slice_slow.lib
  set block_view_fast $block_dir/views/npa_slice_fast.lib
}

# CORNERS
source $platform_dir/liberty_suppressions.tcl
# The fast RVT library has arcs that the slow one lacks on a few XOR and half-adder cells.
suppress_message STA 1111
# A session that writes a block's views loads one corner only, since with several loaded every
# view gets the slow corner's clock to output.
if {[info exists ::env(VIEW_CORNER)]} {
  set corners $::env(VIEW_CORNER)
} else {
  set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach lib [cell_libs $kit_corner {L R SL}] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $macro_lib
}
if {[info exists extra_libs]} {
  foreach {corner lib} $extra_libs {
    if {$corner in $corners} {
      read_liberty -corner $corner $lib
    }
  }
}

# PHYSICAL VIEWS
proc read_physical_views {} {
  global tech_lef cell_lefs macro_lef extra_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  if {[info exists extra_lefs]} {
    foreach lef $extra_lefs {
      read_lef $lef
    }
  }
}

# PARASITIC ESTIMATES
# Clock wires are estimated on M5, since the platform's default clock resistance is that of a thin layer.
proc set_wire_estimates {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
