set max_slvt_pct 32.0

set failed 0
foreach level {slice top} {
  set variable "SLVT_[string toupper $level]_DB"
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL slvt $level: $variable names no database"
    set failed 1
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)

  # CELL COUNT
  # Standard cells only. Fillers and tap cells have no function, and a hardened slice or a
  # register file is a macro, so none of them counts.
  set count [dict create L 0 R 0 SL 0]
  set fillers 0
  set taps 0
  set other {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[string match FILLER* $name]} {
      incr fillers
    } elseif {[string match TAPCELL* $name]} {
      incr taps
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr count $vt
    } else {
      lappend other $name
    }
  }
  odb::dbDatabase_destroy $db
  set cells [tcl::mathop::+ {*}[dict values $count]]
  if {[llength $other]} {
    puts "FAIL slvt $level: [llength $other] cells of no known Vt, first [lindex $other 0]"
    set failed 1
    continue
  }
  if {$cells == 0} {
    puts "FAIL slvt $level: no standard cells in $::env($variable)"
    set failed 1
    continue
  }

  # VERDICT
  set share [expr {100.0 * [dict get $count SL] / $cells}]
  set figures [format "%.2f%% SLVT, %d of %d standard cells (LVT %d, RVT %d); %d fillers and %d tap cells not counted" \
    $share [dict get $count SL] $cells [dict get $count L] [dict get $count R] $fillers $taps]
  if {$share > $max_slvt_pct} {
    puts "FAIL slvt $level: $figures, above $max_slvt_pct%"
    set failed 1
  } else {
    puts "PASS slvt $level: $figures"
  }
}
exit $failed
