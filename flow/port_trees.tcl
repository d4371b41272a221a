# Buffer trees for input ports whose net crosses the die. The sizing follows the note on
# high-fanout buffer trees (stage count and ceiling division): a tree of branch b over s sinks has
# as many stages as the first power of b that reaches s, and each stage has ceil(n / b) buffers for
# the n loads below it, so no buffer drives more than b loads. A stage groups its loads by
# position, and each buffer stands at the middle of its group.
#
# buffer_ports skips inputs under case analysis (test_mode is held in both modes), and the
# resizer does not see the slew on a constant net, so such a net would stay one long wire from
# its port.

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

proc build_port_tree {port branch master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [lmap iterm [port_tree_loads $net] {dict create iterm $iterm place [port_tree_place $iterm]}]
  foreach load $loads {
    if {![[[dict get $load iterm] getInst] isPlaced]} {
      error "port tree $port: [[[dict get $load iterm] getInst] getName] is not placed"
    }
  }
  set sinks [llength $loads]
  set stages 0
  for {set covered 1} {$covered < $sinks} {set covered [expr {$covered * $branch}]} {
    incr stages
  }
  set name [regsub -all {\W+} $port _]
  set added 0
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set next {}
    set index 0
    foreach group [port_tree_groups $loads $branch] {
      set xs [lmap load $group {lindex [dict get $load place] 0}]
      set ys [lmap load $group {lindex [dict get $load place] 1}]
      set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
      set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] porttree_${name}_${stage}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      # A net must not take its buffer's name: Yosys, which reads the routed netlist for the
      # gate-level runs, refuses a cell and a wire of one name.
      set output [odb::dbNet_create $block porttree_${name}_${stage}_${index}_net]
      foreach load $group {
        [dict get $load iterm] disconnect
        [dict get $load iterm] connect $output
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      lappend next [dict create iterm [$inst findITerm A] place [list $x $y]]
      incr index
      incr added
    }
    set loads $next
  }

  # The last stage is a single buffer, which moves inside the core next to the port.
  if {$stages > 0} {
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[[ord::get_db] findMaster $master] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[[ord::get_db] findMaster $master] getHeight])}]
    set root [[dict get [lindex $loads 0] iterm] getInst]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
  }
  puts "port tree $port: $sinks sinks, branch $branch, $stages stages, $added buffers"
  return $added
}
