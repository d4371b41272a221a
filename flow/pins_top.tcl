# Pin regions follow the spine. Sample and tap pins stand on the north edge in slice order, with
# clk_core in their middle. Status pins leave west through the channel between slice rows two
# and three. Context, fabric clock, resets and test pins stand on the south edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set slice_units [[[lindex [find_blocks $slice_pattern] 0] getMaster] getWidth]
set spine_west [expr {([$core xMin] + $slice_units) / 1000.0}]
set spine_east [expr {([$core xMax] - $slice_units) / 1000.0}]
set group_width [expr {($spine_east - $spine_west) / 8.0}]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

for {set slice 0} {$slice < 8} {incr slice} {
  set names [list "smp_valid\[$slice\]"]
  for {set bit [expr {16 * $slice}]} {$bit < 16 * ($slice + 1)} {incr bit} {
    lappend names "smp_data\[$bit\]"
  }
  lappend names "tap_valid\[$slice\]"
  for {set bit [expr {52 * $slice}]} {$bit < 52 * ($slice + 1)} {incr bit} {
    lappend names "tap_data\[$bit\]"
  }
  set west [expr {$spine_west + $slice * $group_width + 1.0}]
  set east [expr {$spine_west + ($slice + 1) * $group_width - 1.0}]
  set_io_pin_constraint -region top:$west-$east -pin_names $names -group -order
}
set middle [expr {($spine_west + $spine_east) / 2}]
set_io_pin_constraint -region top:[expr {$middle - 0.5}]-[expr {$middle + 0.5}] -pin_names clk_core

# The channel lies below the second slice row. A margin of 0.1 um keeps the pins clear of the
# slices, which the macro placer snaps down by up to 48 nm.
set slice_height [expr {[[[lindex [find_blocks $slice_pattern] 0] getMaster] getHeight] / 1000.0}]
set channel [expr {$row_height * floor($slice_channel / $row_height)}]
set channel_north [expr {[$core yMax] / 1000.0 - 2 * $slice_height - $channel - 0.1}]
set channel_south [expr {$channel_north - $channel + 0.2}]
set_io_pin_constraint -region left:$channel_south-$channel_north -pin_names [port_names {sts_*}]

set_io_pin_constraint -region bottom:$spine_west-$spine_east \
  -pin_names [port_names {ctx_* clk_fab rst_* scan_* test_mode}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks
