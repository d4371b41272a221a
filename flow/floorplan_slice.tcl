source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
read_physical_views
read_verilog $out/synth.v
link_design $design
read_constraints $sdc_file
check_constrained
set block [ord::get_db_block]

# SCAN FLOPS
# Flops are swapped before the core is sized, so the starting utilization counts the scan flops.
source flow/scan_replace.tcl

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {$site_width * ceil(sqrt($core_area / $core_aspect) / $site_width)}]
set core_height [expr {$row_height * ceil($core_width * $core_aspect / $row_height)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" $core_width $core_height $cell_area $macro_area]

# MACROS
# The matrix macro sits on the west edge, mirrored so its pins face east into the datapath.
# The taps macro stands about two thirds across, unmirrored, so its pins face west toward
# the matrix macro. The multiplier array fills the space between the two pin walls.
proc find_macro {pattern} {
  set found [find_blocks $pattern]
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}
set matrix [find_macro $matrix_macro]
set taps [find_macro $taps_macro]
set macro_width [expr {[[$matrix getMaster] getWidth] / 1000.0}]
set macro_height [expr {[[$matrix getMaster] getHeight] / 1000.0}]
set macro_y [expr {$core_margin + $row_height * round(($core_height - $macro_height) / 2 / $row_height)}]
set matrix_x $core_margin
set taps_x [expr {$core_margin + $site_width * round($core_width * $taps_macro_position / $site_width)}]
place_macro -macro_name [$matrix getName] -location [list $matrix_x $macro_y] -orientation MY
place_macro -macro_name [$taps getName] -location [list $taps_x $macro_y] -orientation R0
check_macros

# HOLD BUFFER BANDS
# The macro inputs need about 50 ps of hold at every corner. A partial blockage in front of
# each pin wall keeps general logic thin there, so hold buffers land next to the pins.
set band_bottom [expr {$macro_y - $macro_halo}]
set band_top [expr {$macro_y + $macro_height + $macro_halo}]
set matrix_wall [expr {$matrix_x + $macro_width + $macro_halo}]
set taps_wall [expr {$taps_x - $macro_halo}]
set hold_bands [list \
  [list $matrix_wall $band_bottom [expr {$matrix_wall + $hold_band_width}] $band_top] \
  [list [expr {$taps_wall - $hold_band_width}] $band_bottom $taps_wall $band_top]]
foreach band $hold_bands {
  create_blockage -region $band -max_density [expr {round($hold_band_density * 100)}]
}

# PINS
source flow/pins_slice.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/pdn_slice.tcl
check_supplies

write_db $out/floorplan.odb
report_floorplan $out/floorplan.rpt
