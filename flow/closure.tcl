source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/stream.tcl
# CLOSURE AFTER A FULL ROUTE
# The closure runs on the route stage's database (final), and once more on the closed database
# (CLOSURE_SOURCE=closed) where the hold stage's routing ended in the full route of
# flow/route_full.tcl, which routes every net again and leaves timing where the new wires put it:
# run 23's closed top went from setup +0.3 ps at SS after the hold stage's rounds to -31.2 ps after
# its full route, on five paths into slice pins. Without that full route the second run changes
# nothing.
set source final
if {[info exists ::env(CLOSURE_SOURCE)]} {
  set source $::env(CLOSURE_SOURCE)
  if {$source ne "closed"} {
    error "CLOSURE_SOURCE is '$source', not closed"
  }
  if {![file exists $out/closure_hold_route.full_done]} {
    puts "closure: the hold stage routed no net again in full, closed.odb is kept as it is"
    exit 0
  }
}
read_db $out/$source.odb
set ::clock_tree_built 1
read_constraints $sdc_file
# The S7 reserve is a budget of the base revision; in the ECO revision the clamp's paths are timed
# like any other.
if {![info exists ::env(ECO_REVISION)]} {
  apply_reserve
}
source flow/scan_enable.tcl
set_wire_estimates
set_dont_use $dont_use_cells
set_thread_count $route_threads
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# A design may set closure_setup_margin_ps (5 ps otherwise) and closure_keep_hold_buffers, which
# keeps the hold buffers out of the setup swaps, so that a swap does not undo their hold.
if {![info exists closure_setup_margin_ps]} {
  set closure_setup_margin_ps 5
}
# The hold stage below slows cells on paths whose hold slack at FF lies under closure_hold_margin_ps
# (0 unless set). The ECO revision's last routing resort routes every net again, so the base's hold
# margin does not carry over to it: run 19's ECO slice left a shift link 0.3 ps short at FF. Its
# closure therefore always takes the hold stage, with a margin of 5 ps for the difference between
# this extraction and sign-off's.
if {[info exists ::env(ECO_REVISION)]} {
  if {![info exists closure_hold_rounds]} {
    set closure_hold_rounds 3
  }
  if {![info exists closure_hold_setup_margin_ps]} {
    set closure_hold_setup_margin_ps 30
  }
  if {![info exists closure_hold_margin_ps]} {
    set closure_hold_margin_ps 5
  }
}
if {![info exists closure_hold_margin_ps]} {
  set closure_hold_margin_ps 0
}

# EXTRACTED PARASITICS
foreach corner {ss ff} {
  read_spef -corner $corner $out/$source.spef
}
report_timing_summary $out/closure_start

# The last misses are mended by swapping cells to a faster threshold voltage only. A swap keeps
# the footprint and the pins, so every wire can stay as routed and no detailed routing is needed. An
# incremental route of a dozen nets took the router 25 minutes and left it without access to a pin.
# The resizer's swaps also rip up the wires of the swapped cells' nets in this session, so the
# swaps are only chosen here and applied to the routed DEF, which a second session reads.
set block [ord::get_db_block]
# The resizer's swaps notify the global router, which crashes unless it holds a routing of its
# own (a segmentation fault in addDirtyNet).
global_route -start_incremental
set start [lmap inst [$block getInsts] {list [$inst getName] [$inst getLocation] [[$inst getMaster] getName]}]

proc faster_master {name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base vt]} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}

proc slower_master {name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base vt]} {
    return ""
  }
  return ${base}_ASAP7_75t_R
}

# Scan flops are dont_use, so that no repair adds one, but a launching flop of a short path may
# still move to RVT: run 20's ECO slice missed hold by 2.2 ps on a shift link driven straight from
# an LVT flop's QN, with 425 ps of setup through it, and the swap gave +9.0 ps.
proc slow_down {inst} {
  set master [slower_master [[$inst getMaster] getName]]
  if {$master eq ""} {
    return 0
  }
  set lib_cells [get_lib_cells */$master]
  unset_dont_use $lib_cells
  replace_cell [get_cells [$inst getName]] $master
  set_dont_use $lib_cells
  return [expr {[[$inst getMaster] getName] eq $master}]
}

# CLOCK BALANCE
# At a top the routed tree no longer matches the estimates it was balanced on. Early slice chains,
# and then an early register tree level by level, are slowed by swapping their buffers to RVT.
if {[info exists block_clock_pin]} {
  source flow/block_clock.tcl
  set window [view_clock_window $block_view_slow $block_clock_pin]
  set middle [expr {([lindex $window 0] + [lindex $window 1]) / 2.0}]
  set iterms [lmap slice [find_blocks $slice_pattern] {$slice findITerm $block_clock_pin}]
  set latest [tcl::mathfunc::max {*}[block_middles $iterms 0]]
  foreach iterm $iterms {
    set chain {}
    set net [$iterm getNet]
    while {1} {
      set driver [[lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getInst]
      if {![regexp {^clkbuf_(feed|pad)_} [$driver getName]]} break
      set chain [linsert $chain 0 $driver]
      set net [[$driver findITerm A] getNet]
    }
    foreach buffer $chain {
      if {$latest - [get_property [iterm_pin $iterm] arrival_max_rise] <= $block_clock_tolerance_ps} break
      slow_down $buffer
    }
  }
  puts [format "closure: slice pins %s ps" [lmap value [block_middles $iterms 0] {format %.1f $value}]]

  set level [list [[$block findInst clkbuf_root] findITerm Y]]
  for {set depth 0} {$depth < 8} {incr depth} {
    lassign [register_window clk_core] low high
    set blocks [block_middles $iterms $middle]
    set mean [expr {[tcl::mathop::+ {*}$blocks] / [llength $blocks]}]
    puts [format "closure: registers %.1f to %.1f ps, slice middles %.1f to %.1f ps" $low $high \
      [tcl::mathfunc::min {*}$blocks] [tcl::mathfunc::max {*}$blocks]]
    if {$mean - ($low + $high) / 2.0 <= $block_clock_tolerance_ps} break
    set next {}
    foreach output $level {
      foreach pin [[$output getNet] getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || [regexp {^clkbuf_(feed|pad)_} [$inst getName]]} continue
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
        slow_down $inst
        lappend next [$inst findITerm Y]
      }
    }
    if {![llength $next]} break
    set level $next
  }
  source flow/closure_ports.tcl
}

# SLEW
# A driver whose net breaks the slew limit at the slow corner moves to SLVT.
tee -variable slew_report -quiet {report_check_types -max_slew -violators -scenes ss}
set swapped {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [faster_master [[$inst getMaster] getName]]
    if {$master ne "" && [$inst getName] ni $swapped} {
      replace_cell [get_cells [$inst getName]] $master
      lappend swapped [$inst getName]
    }
  }
}
puts "closure: [llength $swapped] drivers moved to SLVT for slew"

# SETUP
set kept_hold_buffers {}
if {[info exists closure_keep_hold_buffers] && $closure_keep_hold_buffers} {
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend kept_hold_buffers [$inst getName]
    }
  }
  set_dont_touch [get_cells $kept_hold_buffers]
}
repair_timing -setup -setup_margin $closure_setup_margin_ps -sequence vt_swap
if {[llength $kept_hold_buffers]} {
  unset_dont_touch [get_cells $kept_hold_buffers]
}

# HOLD
# Hold misses left after routing are mended by moving cells of the short paths to RVT, which
# keeps every wire. A cell is slowed only where the setup slack through its output keeps the
# margin at the slow corner, and the clock network is left alone.
if {[info exists closure_hold_rounds]} {
  set slowed {}
  for {set round 0} {$round < $closure_hold_rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -scenes ff -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $closure_hold_margin_ps]
    # A swap makes the other paths' objects stale (run 20's ECO slice crashed in Path::prevArc
    # reading a path after one), so every path's output pins are read before any swap. Pins stay
    # valid across swaps, and their slack is read after the swaps before them.
    set path_pins {}
    foreach path $paths {
      set pins {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend pins $pin
        }
      }
      lappend path_pins $pins
    }
    set count 0
    foreach pins $path_pins {
      foreach pin $pins {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {$name in $slowed || [regexp {^clk(buf|load)_} $name]} continue
        # The database names escape the brackets that STA's names show, so the instance is found
        # from the STA cell (by name, run 20's ECO slice found none and slowed nothing).
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {[get_property $pin slack_max] < $closure_hold_setup_margin_ps} continue
        if {[slow_down $inst]} {
          lappend slowed $name
          incr count
        }
      }
    }
    puts [format "closure hold %d: %d paths, %d cells slowed" $round [llength $paths] $count]
    if {$count == 0} break
  }
  puts "closure: [llength $slowed] cells moved to RVT for hold"
}

# SIZES
# Only the threshold voltage may change. In T9 the setup repair also sized four drivers up (INVx4
# to INVx5, BUFx3 to BUFx6f, BUFx6f to BUFx12f), whose pins then missed their routed wires: flat
# timing found those four nets partly annotated. Such a cell goes back to its own size, in SLVT.
proc cell_size {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set resized 0
foreach before $start {
  lassign $before name location old
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set new [[$inst getMaster] getName]
  if {[cell_size $new] ne [cell_size $old]} {
    replace_cell [get_cells $name] [cell_size $old]_ASAP7_75t_SL
    incr resized
  }
}
puts "closure: $resized cells sized by the setup repair go back to their own size in SLVT"

# SWAPS
# Nothing may have moved, no cell may have come or gone, and none may have changed its size.
set finish [lmap inst [$block getInsts] {list [$inst getName] [$inst getLocation] [[$inst getMaster] getName]}]
if {[llength $finish] != [llength $start]} {
  error "closure changed the cell count from [llength $start] to [llength $finish]"
}
set swaps {}
foreach before $start after $finish {
  if {[lindex $before 0] ne [lindex $after 0] || [lindex $before 1] ne [lindex $after 1]} {
    error "closure moved [lindex $before 0]"
  }
  if {[cell_size [lindex $before 2]] ne [cell_size [lindex $after 2]]} {
    error "closure sized [lindex $before 0] from [lindex $before 2] to [lindex $after 2]"
  }
  if {[lindex $before 2] ne [lindex $after 2]} {
    lappend swaps [lindex $before 0] [lindex $before 2] [lindex $after 2]
  }
}
puts "closure: [expr {[llength $swaps] / 3}] cells swapped"
set handle [open $out/closure_swaps.rpt w]
foreach {name old new} $swaps {
  puts $handle "$name $old $new"
}
close $handle

# ROUTED DEF WITH THE SWAPS
set handle [open $out/$source.def]
set def [read $handle]
close $handle
foreach {name old new} $swaps {
  set pattern "- $name $old "
  if {[set at [string first $pattern $def]] < 0 || [string first $pattern $def [expr {$at + 1}]] >= 0} {
    error "component $name of $old is not in $out/$source.def exactly once"
  }
  set def [string replace $def $at [expr {$at + [string length $pattern] - 1}] "- $name $new "]
}
set handle [open $out/closed.def w]
puts -nonewline $handle $def
close $handle

exec openroad -no_init -exit flow/closure_write.tcl >@ stdout 2>@ stderr
exec openroad -no_init -exit flow/closure_extract.tcl >@ stdout 2>@ stderr
