# Bad input for scripts/check_outline.tcl: the top's north-west slice moved 8 um north, which
# widens the channel below it to about 14 um.
read_db $::env(CASE_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "npa_slice" && [regexp {g_slice\\?\[0\\?\]} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 8000}]
  }
}
write_db $::env(CASE_OUT)
