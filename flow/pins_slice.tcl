# Every signal port and the clock leave on the east edge, which faces the top's spine.
set ports [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
set_io_pin_constraint -region right:* -pin_names $ports
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
