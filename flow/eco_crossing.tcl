# WIRES OVER NEW CELLS
# An SDFHx1 has M2 pins and an M2 obstruction over three of its row's M2 tracks. A new cell
# legalized under existing wires leaves those wires on its M2 shapes, and the detailed router,
# which keeps each net inside its old guide, left such shorts through every round and a full
# detailed route (the ECO slice on run 10: 6 to 8 shorts on M2 inside new cells). Every net with
# a wire segment on M1 or M2 over a new cell's outline therefore loses its wires, and the caller
# routes the block globally once more after the incremental global route, so that these nets get
# new guides around the new cells. The incremental global route alone left them with neither
# wires nor guides: on run 14's base the 36 nets stayed unrouted (36 opens at sign-off's LVS) while
# the detailed router reported no violation, also when each of their pins was taken off the net
# and put back.
proc eco_crossing_nets {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set bin [expr {5 * $micron}]
  array set boxes {}
  foreach name $::eco_new_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        lappend boxes($bx,$by) $cell
      }
    }
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set crossing {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    $itr begin $wire
    while {!$hit && [$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] ni {M1 M2}} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set bx [expr {$x0 / $bin}]} {!$hit && $bx <= $x1 / $bin} {incr bx} {
          for {set by [expr {$y0 / $bin}]} {!$hit && $by <= $y1 / $bin} {incr by} {
            if {![info exists boxes($bx,$by)]} continue
            foreach cell $boxes($bx,$by) {
              lassign $cell cx0 cy0 cx1 cy1
              if {$x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1} {
                set hit 1
                break
              }
            }
          }
        }
        if {$hit} break
      }
    }
    if {$hit} {
      lappend crossing $net
    }
  }
  foreach net $crossing {
    odb::dbWire_destroy [$net getWire]
  }
  set names [lmap net $crossing {$net getName}]
  puts "eco: wires of [llength $names] nets over new cells destroyed"
  return $names
}
