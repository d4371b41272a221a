# Buffer trees for input ports whose net crosses the die.
#
# buffer_ports skips inputs under case analysis (test_mode is held in both modes), and the
# resizer does not see the slew on a constant net, so no later stage mends such a net: its tree
# must meet the slew limit as built here. The wire's own RC grows with the square of its length:
# by the platform's layer RC, 250 um of M4 has about 5 kohm and 47 fF, a product of about 240 ps,
# where 100 um has 38 ps. So every net of a tree is kept within port_tree_span of its driver.
#
# The fanout stages follow the note on high-fanout buffer trees (stage count and ceiling
# division): a tree of branch b over s sinks has as many stages as the first power of b that
# reaches s, and each stage has ceil(n / b) buffers for the n loads below it, so no buffer drives
# more than b loads. A stage groups its loads by position, and each buffer stands at the middle
# of its group. The last stage's single buffer, the root, stands at the middle of its loads, and
# a chain of repeaters at most port_tree_span apart carries the port to it; the chain's first
# buffer stands next to the port.
#
# Each buffer goes to the nearest free row site and is held FIRM from here on, so that no
# placement stage stretches a net of the tree: the placers minimise wire length, which for a
# chain between two fixed ends does not depend on how the chain divides it. Every net's farthest
# load is then measured from its driver's pin, and a net beyond port_tree_span stops the
# floorplan.

proc port_tree_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc port_tree_place {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A stage has ceil(n / b) groups. The loads are ordered along a serpentine over about sqrt(groups)
# columns of the core, so that each run of b neighbours in that order lies close together.
proc port_tree_groups {loads branch} {
  set core [[ord::get_db_block] getCoreArea]
  set count [expr {([llength $loads] + $branch - 1) / $branch}]
  set columns [expr {max(1, int(round(sqrt($count))))}]
  set width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
  set keyed {}
  foreach load $loads {
    lassign [dict get $load place] x y
    set band [expr {min($columns - 1, int(($x - [$core xMin]) / $width))}]
    lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $load]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    lappend groups [lrange $ordered [expr {$group * $branch}] [expr {$group * $branch + $branch - 1}]]
  }
  return $groups
}

# The placed cells of each row, as x intervals keyed by the row's lower edge; a hardened block
# covers every row it spans, widened by port_tree_block_margin.
set port_tree_block_margin 1000

proc port_tree_occupancy {} {
  global port_tree_block_margin
  set block [ord::get_db_block]
  set occupied {}
  set rows {}
  set height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set height [expr {[$box yMax] - [$box yMin]}]
  }
  set bottom [tcl::mathfunc::min {*}[dict keys $rows]]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $port_tree_block_margin : 0}]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    # Rows whose span [row_y, row_y + height) meets [y0, y1).
    set first [expr {max(0, ($y0 - $bottom) / $height)}]
    for {set row_y [expr {$bottom + $first * $height}]} {$row_y < $y1} {incr row_y $height} {
      if {$row_y + $height > $y0 && [dict exists $rows $row_y]} {
        dict lappend occupied $row_y [list $x0 $x1]
      }
    }
  }
  return [list $rows $occupied]
}

# The free site nearest to (x, y) for a cell of the master's width: rows in order of distance,
# and within a row site steps outward from x. Returns x, row and orientation, and marks the spot.
proc port_tree_spot {state_name master x y} {
  upvar 1 $state_name state
  lassign $state rows occupied
  set step [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set width [$master getWidth]
  set order [lsort -integer -index 0 [lmap row_y [dict keys $rows] {list [expr {abs($row_y - $y)}] $row_y}]]
  foreach entry [lrange $order 0 59] {
    set row_y [lindex $entry 1]
    set taken [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
    for {set k 0} {$k < 400} {incr k} {
      foreach segment [dict get $rows $row_y] {
        lassign $segment row_x0 row_x1 orient
        set base [expr {$row_x0 + $step * round(($x - $width / 2 - $row_x0) / double($step))}]
        foreach candidate [list [expr {$base + $k * $step}] [expr {$base - $k * $step}]] {
          if {$candidate < $row_x0 || $candidate + $width > $row_x1} continue
          set free 1
          foreach interval $taken {
            if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
              set free 0
              break
            }
          }
          if {$free} {
            dict lappend occupied $row_y [list $candidate [expr {$candidate + $width}]]
            set state [list $rows $occupied]
            return [list $candidate $row_y $orient]
          }
        }
      }
    }
  }
  error "port tree: no free site near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

proc port_tree_buffer {state_name master name x y} {
  upvar 1 $state_name state
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  lassign [port_tree_spot state $master $x $y] spot_x spot_y orient
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus FIRM
  return $inst
}

# The Manhattan distance from a net's driver pin to its farthest load pin, in um.
proc port_tree_net_span {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [port_tree_place $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [port_tree_place $iterm]
    }
  }
  if {![llength $driver]} {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  lassign $driver x0 y0
  set span 0
  foreach load $loads {
    lassign $load x y
    set span [expr {max($span, abs($x - $x0) + abs($y - $y0))}]
  }
  return [expr {$span / 1000.0}]
}

proc build_port_tree {port branch master_name span report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [lmap iterm [port_tree_loads $net] {dict create iterm $iterm place [port_tree_place $iterm]}]
  foreach load $loads {
    if {![[[dict get $load iterm] getInst] isPlaced]} {
      error "port tree $port: [[[dict get $load iterm] getInst] getName] is not placed"
    }
  }
  set state [port_tree_occupancy]
  set sinks [llength $loads]
  set stages 0
  for {set covered 1} {$covered < $sinks} {set covered [expr {$covered * $branch}]} {
    incr stages
  }
  set name [regsub -all {\W+} $port _]
  set tree_nets {}
  set added 0
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set next {}
    set index 0
    foreach group [port_tree_groups $loads $branch] {
      set xs [lmap load $group {lindex [dict get $load place] 0}]
      set ys [lmap load $group {lindex [dict get $load place] 1}]
      set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
      set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
      set inst [port_tree_buffer state $master porttree_${name}_${stage}_$index $x $y]
      # A net must not take its buffer's name: Yosys, which reads the routed netlist for the
      # gate-level runs, refuses a cell and a wire of one name.
      set output [odb::dbNet_create $block porttree_${name}_${stage}_${index}_net]
      foreach load $group {
        [dict get $load iterm] disconnect
        [dict get $load iterm] connect $output
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      lappend tree_nets $output
      lappend next [dict create iterm [$inst findITerm A] place [port_tree_place [$inst findITerm A]]]
      incr index
      incr added
    }
    set loads $next
  }

  # The chain from the port to the root: the first buffer next to the port, then repeaters evenly
  # along the straight line to the root, so that no link is longer than the span.
  if {$stages > 0} {
    set root_pin [dict get [lindex $loads 0] iterm]
    lassign [dict get [lindex $loads 0] place] root_x root_y
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set port_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set port_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set distance [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
    set links [expr {max(1, int(ceil($distance / ($span * 1000.0))))}]
    set feed $net
    for {set link 0} {$link < $links} {incr link} {
      set x [expr {$port_x + ($root_x - $port_x) * $link / double($links)}]
      set y [expr {$port_y + ($root_y - $port_y) * $link / double($links)}]
      set inst [port_tree_buffer state $master porttree_${name}_chain_$link [expr {round($x)}] [expr {round($y)}]]
      set output [odb::dbNet_create $block porttree_${name}_chain_${link}_net]
      [$inst findITerm A] connect $feed
      [$inst findITerm Y] connect $output
      lappend tree_nets $output
      set feed $output
      incr added
    }
    $root_pin disconnect
    $root_pin connect $feed
  }

  set channel [open $report a]
  puts $channel [format "# port %s: %d sinks, branch %d, %d stages, %d buffers of %s, span at most %.1f um" \
    $port $sinks $branch $stages $added $master_name $span]
  puts $channel "# net, loads, farthest load from the driver (um)"
  set worst 0
  foreach tree_net [concat [list $net] $tree_nets] {
    set net_span [port_tree_net_span $tree_net]
    set worst [expr {max($worst, $net_span)}]
    puts $channel [format "%-40s %3d %8.1f" [$tree_net getName] [llength [port_tree_loads $tree_net]] $net_span]
  }
  close $channel
  puts [format "port tree %s: %d sinks, branch %d, %d stages, %d buffers, longest net %.1f um" \
    $port $sinks $branch $stages $added $worst]
  if {$worst > $span} {
    error [format "port tree %s: a net reaches %.1f um from its driver, beyond the span of %.1f um" $port $worst $span]
  }
  return $added
}
