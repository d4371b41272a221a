# Steps shared by the ECO stages of both levels, on a closed database that has been edited in
# the session. The caller records the start with eco_start_state before any edit and lists the
# cells that it added in ::eco_new_cells.

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

proc eco_start_state {} {
  global start_cells start_pins
  set block [ord::get_db_block]
  set start_cells [dict create]
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  set start_pins [dict create]
  foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# SPREADING
# A new cell dropped among dense logic keeps M2 shorts that no routing clears: the ECO slice on
# run 10 kept 8 through two rounds, a full detailed route and a free site either side of each new
# cell, where the M2 pins and obstructions of a new SDFHx1 (three of the row's M2 tracks over most
# of its width) lay under wires and pin access of the q00 tree's cells. Each cell named in
# ::eco_spread_cells moves before legalization to the place within eco_spread_reach um whose
# surroundings (eco_spread_window um either way, and the rows above and below) hold the least cell
# and macro area other than fillers, less 0.02 for each micron that the cell moves.
set eco_spread_reach 12.0
set eco_spread_window 2.0
proc eco_spread {} {
  global eco_spread_reach eco_spread_window
  if {![info exists ::eco_spread_cells] || ![llength $::eco_spread_cells]} return
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set core [$block getCoreArea]
  # Occupied area in bins of one micron by one row.
  set bin [expr {$micron}]
  array set used {}
  foreach inst [$block getInsts] {
    if {[is_filler $inst] || [$inst getName] in $::eco_spread_cells} continue
    set box [$inst getBBox]
    set row_index [expr {([$box yMin] - [$core yMin]) / $row_height}]
    for {set x [expr {[$box xMin] / $bin}]} {$x * $bin < [$box xMax]} {incr x} {
      set left [expr {max([$box xMin], $x * $bin)}]
      set right [expr {min([$box xMax], ($x + 1) * $bin)}]
      set key $x,$row_index
      set used($key) [expr {([info exists used($key)] ? $used($key) : 0) + $right - $left}]
    }
  }
  set window [expr {int(ceil($eco_spread_window))}]
  set reach [expr {int(ceil($eco_spread_reach))}]
  set rows_reach [expr {int(ceil($eco_spread_reach * $micron / $row_height))}]
  set row_count [llength [$block getRows]]
  foreach name $::eco_spread_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] x0 y0
    set bx0 [expr {$x0 / $bin}]
    set row0 [expr {($y0 - [$core yMin]) / $row_height}]
    set best ""
    for {set row_index [expr {max(1, $row0 - $rows_reach)}]} {$row_index <= min($row_count - 2, $row0 + $rows_reach)} {incr row_index} {
      for {set bx [expr {$bx0 - $reach}]} {$bx <= $bx0 + $reach} {incr bx} {
        set x [expr {$bx * $bin}]
        if {$x < [$core xMin] + $window * $bin || $x + [[$inst getMaster] getWidth] > [$core xMax] - $window * $bin} continue
        set area 0
        for {set r [expr {$row_index - 1}]} {$r <= $row_index + 1} {incr r} {
          for {set b [expr {$bx - $window}]} {$b <= $bx + $window} {incr b} {
            if {[info exists used($b,$r)]} {
              incr area $used($b,$r)
            }
          }
        }
        set density [expr {double($area) / ((2 * $window + 1) * $bin * 3)}]
        set distance [expr {(abs($x - $x0) + abs($row_index - $row0) * $row_height) / double($micron)}]
        if {$distance > $eco_spread_reach} continue
        set score [expr {$density + 0.02 * $distance}]
        if {$best eq "" || $score < [lindex $best 0]} {
          set best [list $score $x $row_index $density $distance]
        }
      }
    }
    if {$best eq ""} continue
    lassign $best score x row_index density distance
    set x [expr {$x - ($x - [$core xMin]) % $site_width}]
    $inst setLocation $x [expr {[$core yMin] + $row_index * $row_height}]
    # The cell's own area counts for the cells that follow, so that they do not pile on one spot.
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    for {set b [expr {$x / $bin}]} {$b * $bin < $right} {incr b} {
      set width [expr {min($right, ($b + 1) * $bin) - max($x, $b * $bin)}]
      set used($b,$row_index) [expr {([info exists used($b,$row_index)] ? $used($b,$row_index) : 0) + $width}]
    }
    puts [format "eco spread: %s moves %.1f um to a place with %.0f%% of its surroundings in cells" $name $distance [expr {100 * $density}]]
  }
}

# LEGALIZATION
# Fillers near a cell that moves (a new cell, or an existing one named in ::eco_relieved_cells)
# make room for it. Every other cell is locked, so the legalizer moves only those, never further
# than the fillers were lifted, and each filler that no moved cell covers goes back in its place.
# The base closure's stages keep 4 um and no displacement limit; the ECO slice, which also moves
# existing cells, sets its own (flow/eco_slice.tcl).
set eco_lift_reach 4.0
set eco_legalize_displacement ""
# STA names drop the database's escapes, and get_cells reads brackets as a pattern, so instances
# are found by their full names in a map.
proc sta_cells {names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted [string map {\\ {}} $name] 1
  }
  set cells {}
  foreach cell [get_cells *] {
    if {[dict exists $wanted [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  if {[llength $cells] != [dict size $wanted]} {
    error "[dict size $wanted] cells named, [llength $cells] found"
  }
  return $cells
}

proc eco_legalize {} {
  global start_cells eco_lift_reach eco_legalize_displacement
  if {![info exists ::eco_relieved_cells]} {
    set ::eco_relieved_cells {}
  }
  set movable [concat $::eco_new_cells $::eco_relieved_cells]
  eco_spread
  set block [ord::get_db_block]
  set reach [expr {int($eco_lift_reach * [$block getDbUnitsPerMicron])}]
  set boxes {}
  # Around the cell's origin in the base closure's stages, around its whole outline in the ECO.
  foreach name $movable {
    set box [[$block findInst $name] getBBox]
    if {[llength $::eco_relieved_cells]} {
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    } else {
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMin] + $reach}] [expr {[$box yMin] + $reach}]]
    }
  }
  set fillers {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
      set box [$inst getBBox]
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
          odb::dbInst_destroy $inst
          set inst ""
          break
        }
      }
      if {$inst ne "" && [info exists ::eco_lock_fillers] && $::eco_lock_fillers} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
        [$inst getName] ni $::eco_relieved_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A new cell squeezed between locked neighbours left shorts on M2 at its pins that no routing
  # could clear (the ECO slice on run 10, the same 8 after a full route), so each cell that moves
  # keeps one free site on either side.
  if {[llength $::eco_relieved_cells]} {
    set_placement_padding -instances [sta_cells $movable] -left 1 -right 1
  } elseif {[llength $movable]} {
    set_placement_padding -instances [get_cells $movable] -left 1 -right 1
  }
  if {$eco_legalize_displacement ne ""} {
    detailed_placement -max_displacement $eco_legalize_displacement
  } else {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set new_boxes [lmap name $movable {[$block findInst $name] getBBox}]
  set restored 0
  foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set clear 1
    foreach box $new_boxes {
      if {$x1 > [$box xMin] && $x < [$box xMax] && $y1 > [$box yMin] && $y < [$box yMax]} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "eco: [llength $fillers] fillers lifted, $restored put back"
  check_placement

  # New cells and the fillers put back have no supply connections yet, and the router takes their
  # open rails for shorts with the grid that it cannot clear. A database read from DEF carries no
  # global connection rules, so global_connect alone connects nothing: the rules are set again.
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_supplies 0
}

proc eco_moved_cells {} {
  global start_cells
  set block [ord::get_db_block]
  set moved {}
  dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lrange $state 0 1] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  return $moved
}

# Every net whose pins changed loses its wires, and the incremental global route ends.
proc eco_changed_nets {} {
  global start_pins
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
  return $changed
}

# DETAILED ROUTE
# The router can stop with DRT-1231, a pin without an access point, on a net that the ECO did
# not touch. The wires of the nets that it names are destroyed too, and it runs again.
proc named_nets {text} {
  set block [ord::get_db_block]
  set nets {}
  foreach word [regexp -all -inline {[^\s(),:']+} $text] {
    set escaped $word
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set word [string map {\\ {}} $word]
      set net [$block findNet $word]
    }
    # A pin's instance keeps its escapes in the database, as in u_datapath.g_matrix_pipe\[13\].
    foreach name [list $word $escaped] {
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [set iterm [$inst findITerm $pin]] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_detailed_route_once {prefix} {
  global rerouted
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      tee -file $prefix.log [list detailed_route -output_drc $prefix.drc.rpt -output_maze $prefix.maze.log \
        -drc_report_iter_step 1 -droute_end_iter $::eco_route_iterations -verbose 1]
    } message]
    set messages [expr {[file exists $prefix.log] ? [exec cat $prefix.log] : ""}]
    if {!$failed} break
    if {![regexp {DRT-1231} "$message $messages"] || $attempt >= 3} {
      error "detailed routing failed: $message"
    }
    set nets [named_nets [join [regexp -all -inline -line {^.*DRT-1231.*$} "$message\n$messages"] \n]]
    if {![llength $nets]} {
      error "DRT-1231 names no net: $message"
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
    }
    puts "eco: DRT-1231 in attempt $attempt, wires of [llength $nets] nets destroyed: [lmap net $nets {$net getName}]"
    global_route -congestion_report_file ${prefix}_attempt${attempt}_congestion.rpt
  }
  set violations [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $messages] end]
  if {$violations eq ""} {
    error "the detailed router reported no violation count"
  }
  return $violations
}

# The router leaves shorts against wires of nets that the ECO did not touch, which it does not rip
# up: 13 such shorts on M2 stayed from the third iteration on in a trial on the top. The detailed
# router keeps every net that has wires as it is and routes only nets without wires, so a
# violation between a new wire and an old one stays unless the old one is destroyed too. Each
# round stops after a few iterations, and the wires of every net that a remaining violation names
# are destroyed before the next; from the second round on, so are the wires of every net of at
# most eco_ripup_span um whose pins lie within eco_ripup_halo um of a violation (1 um, then 3 um),
# so that the router finds free tracks around it. Naming alone left run 17's ECO slice and closed
# top with the same violations on the same nets after two rounds (113 and 111). Where violations
# remain after the last round, the stage writes its results as they are and asks for a full route
# of the block, globally and in detail, in a session of its own (flow/route_full.tcl).
set eco_route_iterations 8
set eco_ripup_halo {0 1.0 3.0}
set eco_ripup_span 40.0
proc violation_boxes {report} {
  set boxes {}
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $report] {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}
# Nets of at most span um (half the perimeter of their pins' instances) with a pin instance within
# halo um of one of the boxes.
proc nets_near {boxes halo span} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set windows [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 - $halo) * $micron}] [expr {($y0 - $halo) * $micron}] [expr {($x1 + $halo) * $micron}] [expr {($y1 + $halo) * $micron}]
  }]
  set limit [expr {$span * $micron}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set pin_boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
    lappend pin_boxes {*}[lmap bterm [$net getBTerms] {$bterm getBBox}]
    if {![llength $pin_boxes]} continue
    set xs {}
    set ys {}
    foreach box $pin_boxes {
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    if {$right - $left + $top - $bottom > $limit} continue
    set near 0
    foreach box $pin_boxes {
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    if {$near} {
      lappend nets $net
    }
  }
  return $nets
}
# Signal nets with a driver and a load but no wire. The detailed router routes only nets that have
# a guide and reports no violation for a net that it left open: run 19's hold stage on the top left
# _00068_ (g_slice[1].u_counters.event_track[0] QN, five pins) without a wire after its slew buffers,
# with 0 violations reported.
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers && $loads} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
proc eco_detailed_route {prefix} {
  global rerouted eco_ripup_halo eco_ripup_span
  file delete $prefix.full_request $prefix.full_done
  for {set round 1} {1} {incr round} {
    set violations [eco_detailed_route_once $prefix]
    if {$violations == 0 || $round > [llength $eco_ripup_halo]} break
    set handle [open $prefix.drc.rpt]
    set report [read $handle]
    close $handle
    set nets [named_nets [join [regexp -all -inline -line {^\s*srcs:.*$} $report] \n]]
    set halo [lindex $eco_ripup_halo [expr {$round - 1}]]
    set named [llength $nets]
    if {$halo > 0} {
      foreach net [nets_near [violation_boxes $report] $halo $eco_ripup_span] {
        if {$net ni $nets} {
          lappend nets $net
        }
      }
    }
    if {![llength $nets]} break
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
    }
    puts "eco: round $round left $violations violations, wires of $named named nets and [expr {[llength $nets] - $named}] nets within $halo um destroyed"
    # A net that the incremental global route did not route again has no guide, and the detailed
    # router would leave it open once its wires are gone.
    global_route -congestion_report_file ${prefix}_round${round}_congestion.rpt
  }
  # A net left open counts as a violation.
  set open_nets [unrouted_nets]
  if {[llength $open_nets]} {
    puts "eco: [llength $open_nets] signal nets left without a wire: [lrange $open_nets 0 9]"
    incr violations [llength $open_nets]
  }
  # The full route of the last resort runs in a session of its own (flow/route_full.tcl), since
  # the detailed router called again in this session would keep the view of its first call. The
  # request holds the count of violations and, on a line of its own, how many of them are open
  # nets, which that session routes first with every other wire kept.
  if {$violations > 0} {
    set handle [open $prefix.full_request w]
    puts $handle $violations
    puts $handle "open [llength $open_nets]"
    close $handle
    puts "eco: $violations violations left after round $round, full route requested in $prefix.full_request"
  }
  return $violations
}

# FIGURES
proc eco_figures {file extra} {
  global start_cells rerouted
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![is_filler $inst]} {
      incr added
    }
  }
  set removed 0
  dict for {name state} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  set figures [dict create cells_added $added cells_removed $removed cells_moved [llength [eco_moved_cells]] \
    nets_rerouted [llength [lsort -unique $rerouted]]]
  puts "eco: [join [lmap {key value} $figures {expr {"$value $key"}}] {, }]"
  write_figures $file [dict merge $figures $extra [area_figures]]
}
