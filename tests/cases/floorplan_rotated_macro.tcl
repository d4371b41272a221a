# Bad input for scripts/check_floorplan.tcl: the slice's taps macro turned by a quarter (R90).
read_db $::env(BUILD_DIR)/global_place.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_tap_ram[./]u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}
write_db $::env(BUILD_DIR)/rotated_macro.odb
