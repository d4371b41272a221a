# BROADCAST DRIVERS
# A top register that drives the same port of many slices reaches its farthest slice over the
# longest wire, and that distance, not the net's length, sets the path's delay. Global placement
# minimises wire length, which does not depend on where the driver sits inside the bounding box
# of its loads, so it leaves such registers next to the logic that feeds them. Run T9 kept the
# context engine's request registers at the south end of the spine: ctx_req_addr[4] reached slice
# 0's pin after 267 ps of repeated wire (the port budget allows 150) and missed setup by 30.3 ps at
# SS in sign-off. Each register whose output, directly or through one inverter or buffer, reaches
# at least broadcast_min_blocks slices moves, with that inverter or buffer, to the centre of its
# slice pins' bounding box, which minimises the longest Manhattan distance to them. The feeding
# logic then has the longer wire; the paths into these registers kept 100 ps or more of setup
# slack in T9. The move comes between the first global placement and the timing-driven one,
# since the latter buffers the broadcast nets where their drivers stand; the moved cells are held
# FIRM through it and released to PLACED after it, for the detailed placer to legalise.
proc broadcast_sinks {net} {
  set points {}
  set blocks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        error "no position for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend points [list $x $y]
      dict set blocks [$inst getName] 1
    }
  }
  return [list [dict size $blocks] $points]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc place_broadcast_drivers {min_blocks report} {
  set block [ord::get_db_block]
  set moves {}
  set cells_moved {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [broadcast_sinks $net] count points
    if {$count < $min_blocks} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set cells {}
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      set cells [list $inst]
    } elseif {![$master isBlock]} {
      # One inverter or buffer between the register and the slices.
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] == 1 && [set feed [[lindex $inputs 0] getNet]] ne "NULL"} {
        set source [net_driver $feed]
        if {$source ne "" && [[[$source getInst] getMaster] isSequential]} {
          set cells [list [$source getInst] $inst]
        }
      }
    }
    if {$cells eq ""} {
      continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    foreach cell $cells {
      if {[$cell getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
      }
      lassign [$cell getLocation] x0 y0
      set master [$cell getMaster]
      $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $cell setPlacementStatus FIRM
      lappend cells_moved $cell
      lappend moves [format "%-60s %-24s %4d slices  %8.2f %8.2f -> %8.2f %8.2f" [$cell getName] \
        [$net getName] $count [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  set channel [open $report w]
  puts $channel "# Broadcast drivers moved to the centre of their slice pins (flow/broadcast.tcl)"
  puts $channel "# cell, net, slices reached, from x y, to x y (um)"
  puts $channel [join $moves \n]
  close $channel
  puts "broadcast drivers: [llength $moves] cells moved"
  return $cells_moved
}

proc release_broadcast_drivers {cells} {
  foreach cell $cells {
    $cell setPlacementStatus PLACED
  }
}
