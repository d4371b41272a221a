# PORT REGISTERS AFTER THE CLOCK BALANCE
# Sourced by the closure at the top, after the register tree has been slowed to the slices' window.
# Sign-off holds every register on a port path within 5% of the period of the mean clock arrival
# over those registers (50 ps at 1 GHz), at every corner. Run T6 slowed the tree level by level
# and left two scan-out lock-ups on a late leaf 62.8 ps after the mean. Here the worst register
# is brought back towards the mean, one buffer at a time, by a threshold swap on the nearest
# buffer of its clock path that can still move: SLVT for a late one, RVT for an early one. A swap
# keeps the footprint, so no wire changes. The setup and hold repairs that follow see the result.

set port_skew_rounds 60

# The registers at the ends of paths from the inputs and at the starts of paths to the outputs,
# with their clock pins; paths into the slices' pins are not port paths.
# Scan enable and test mode are held by case analysis in every sign-off mode, so the registers
# that only they reach are not on port paths. The registers are found by graph traversal, since
# path objects kept from before the repairs crashed OpenSTA in the hold rounds of T8's closure
# (Path::prevArc past a vertex table).
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set insts {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat -only_cells] {
    lappend insts [sta::sta_to_db_inst $pin]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells] {
    lappend insts [sta::sta_to_db_inst $pin]
  }
  set pins {}
  foreach inst [lsort -unique $insts] {
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {![regexp {^(DFF|SDF|DLL|DHL)} [[$inst getMaster] getName]]} continue
    lappend pins [$inst findITerm CLK]
  }
  return $pins
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# One swap on the clock path of a register: the buffer nearest to it that can still move the
# right way. Returns the buffer's name, or "" when none can.
proc port_swap {iterm late} {
  set inst [clock_driver $iterm]
  while {$inst ne "NULL"} {
    set name [$inst getName]
    if {[regexp {^clkbuf_(feed|pad)_} $name] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    if {$late} {
      set master [faster_master [[$inst getMaster] getName]]
    } else {
      set master [slower_master [[$inst getMaster] getName]]
    }
    if {$master ne ""} {
      replace_cell [get_cells $name] $master
      return $name
    }
    set inst [clock_driver [$inst findITerm A]]
  }
  return ""
}

proc port_arrivals {pins} {
  lmap iterm $pins {get_property [iterm_pin $iterm] arrival_max_rise}
}

# Each clock's port registers are judged against their own mean, with 80% of the 5% of its period
# that sign-off allows (40 ps for clk_core, 100 ps for clk_fab).
set port_groups [dict create]
foreach iterm [port_register_clock_pins] {
  set clocks [get_property [iterm_pin $iterm] clocks]
  if {[llength $clocks] != 1} continue
  dict lappend port_groups [get_full_name $clocks] $iterm
}
if {![dict size $port_groups]} {
  error "closure: no register on a port path"
}
set port_swaps {}
set stuck {}
dict for {clock pins} $port_groups {
  set tolerance [expr {0.8 * 0.05 * [get_property [get_clocks $clock] period]}]
  set arrivals [port_arrivals $pins]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "closure ports: %s, %d port registers, %.1f to %.1f ps, mean %.1f ps, tolerance %.1f ps" $clock \
    [llength $pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $tolerance]
  for {set round 0} {$round < $port_skew_rounds} {incr round} {
    set arrivals [port_arrivals $pins]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set worst -1
    set worst_dev 0
    foreach iterm $pins arrival $arrivals {
      if {[[$iterm getInst] getName] in $stuck} continue
      if {abs($arrival - $mean) > abs($worst_dev)} {
        set worst $iterm
        set worst_dev [expr {$arrival - $mean}]
      }
    }
    if {$worst eq "-1" || abs($worst_dev) <= $tolerance} break
    set swapped [port_swap $worst [expr {$worst_dev > 0}]]
    if {$swapped eq ""} {
      lappend stuck [[$worst getInst] getName]
      puts [format "closure ports: %s at %+.1f ps from the mean, no buffer left to swap" \
        [[$worst getInst] getName] $worst_dev]
      continue
    }
    lappend port_swaps $swapped
    puts [format "closure ports: %s at %+.1f ps from the mean, %s swapped" [[$worst getInst] getName] \
      $worst_dev $swapped]
  }
  set arrivals [port_arrivals $pins]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "closure ports: %s after %d swaps in all, %.1f to %.1f ps, mean %.1f ps, worst deviation %.1f ps" \
    $clock [llength $port_swaps] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
    [tcl::mathfunc::max [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] \
      [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]]]
}
