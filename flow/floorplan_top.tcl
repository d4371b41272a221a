source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
read_physical_views
read_verilog $out/synth.v
link_design $design
read_constraints $sdc_file
check_constrained
set block [ord::get_db_block]
source flow/scan_replace.tcl

# CORE SIZE
# Four rows of slices with narrow channels set the height, and the 3:2 outline sets the width.
# The spine between the two columns takes what is left, near twice the slice height.
set slices [find_blocks $slice_pattern]
if {[llength $slices] != 8} {
  error "[llength $slices] slices match $slice_pattern"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / 1000.0}]
set slice_height [expr {[$slice_master getHeight] / 1000.0}]
set channel [expr {$row_height * floor($slice_channel / $row_height)}]
# One spare row absorbs the snapping of the slices to the 48 nm placement grid of the macro placer.
set core_height [expr {4 * $slice_height + 3 * $channel + $row_height}]
set core_width [expr {$site_width * round($core_height / $core_aspect / $site_width)}]
set spine_width [expr {$core_width - 2 * $slice_width}]
set core_margin 2.16
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um, spine %.3f um (%.2f slice heights), channels %.3f um" \
  $core_width $core_height $spine_width [expr {$spine_width / $slice_height}] $channel]

# SLICES
# Slices 0 to 3 fill the west column and 4 to 7 the east one, north to south. The east copies
# are mirrored, so that every slice's port edge faces the spine.
foreach slice $slices {
  regexp {([0-9]+)\D*$} [$slice getName] -> index
  set row [expr {$index % 4}]
  set y [expr {0.048 * floor(($core_margin + $core_height - ($row + 1) * $slice_height - $row * $channel) / 0.048)}]
  if {$index < 4} {
    place_macro -macro_name [$slice getName] -location [list $core_margin $y] -orientation R0
  } else {
    place_macro -macro_name [$slice getName] -location [list [expr {$core_margin + $core_width - $slice_width}] $y] -orientation MY
  }
  $slice setPlacementStatus FIRM
}
check_macros

# PINS
source flow/pins_top.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0.5 -halo_width_y 0.5

# POWER GRID
source flow/pdn_top.tcl
check_supplies

# PORT BUFFER TREES
# The trees' buffers take free row sites between the taps and are held FIRM from here on
# (flow/port_trees.tcl); port_trees.rpt lists each tree net's farthest load from its driver.
source flow/port_trees.tcl
file delete $out/port_trees.rpt
foreach {port branch master} $port_trees {
  build_port_tree $port $branch $master $port_tree_span $out/port_trees.rpt
}
global_connect

write_db $out/floorplan.odb
report_floorplan $out/floorplan.rpt
