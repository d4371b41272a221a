# Clock feeds of hardened blocks at a top level. Each block's clock pin is left off the tree
# builder's net, fed afterwards by a repeater chain of its own from the clock port, and balanced
# so that the middle of the block's internal insertion window meets the middle of the top's
# register arrivals.

proc disconnect_block_clocks {root_net} {
  global slice_pattern block_clock_pin
  set iterms {}
  foreach block [find_blocks $slice_pattern] {
    set iterm [$block findITerm $block_clock_pin]
    if {[$iterm getNet] ne $root_net} {
      error "[$block getName]/$block_clock_pin is not on [$root_net getName]"
    }
    $iterm disconnect
    lappend iterms $iterm
  }
  return $iterms
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers go in through the database, since insert_buffer leaves the parasitic estimates in a
# state that the next estimate_parasitics refuses (EST-0104).
proc add_clock_buffer {master name driver_net loads location} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[lmap value $location {expr {int($value) - int($value) % 54}}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  return $inst
}

proc register_window {clock} {
  set low inf
  set high -inf
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# REPEATER CHAINS
# Every chain has the same number of repeaters, spread evenly along a path that runs down the
# spine from the port and then across to the pin, so that the chains start out nearly equal.
proc feed_block_clocks {root_net iterms} {
  global block_clock_buffer block_clock_spacing
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set port_box [[[ord::get_db_block] findBTerm [$root_net getName]] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set longest 0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    set longest [expr {max($longest, abs($x - $port_x) + abs($y - $port_y))}]
  }
  set stages [expr {int(ceil($longest / ($block_clock_spacing * $dbu)))}]

  # A root buffer at the port drives the tree and the chains, so that padding a chain later
  # hardly changes the load on the port.
  set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set root_buffer [add_clock_buffer $block_clock_buffer clkbuf_root $root_net $loads \
    [list $port_x [expr {$port_y - 2 * $dbu}]]]
  set root_net [[$root_buffer findITerm Y] getNet]
  set ::block_root_net $root_net
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    set vertical [expr {abs($y - $port_y)}]
    set length [expr {$vertical + abs($x - $port_x)}]
    set name [regsub -all {\W+} [[$iterm getInst] getName] _]
    $iterm connect $root_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set distance [expr {$length * ($stage - 0.5) / $stages}]
      if {$distance <= $vertical} {
        set location [list $port_x [expr {$port_y + ($y < $port_y ? -$distance : $distance)}]]
      } else {
        set across [expr {$distance - $vertical}]
        set location [list [expr {$port_x + ($x < $port_x ? -$across : $across)}] $y]
      }
      add_clock_buffer $block_clock_buffer clkbuf_feed_${name}_$stage [$iterm getNet] [list $iterm] $location
    }
  }
  return $stages
}

# LEAF TRIM
# The tree builder balances gated and free branches coarsely, which left the top's registers
# 90 ps apart. A leaf whose latest register is early by more than the tolerance gets a small
# buffer in front of its driver, in a few rounds, until the registers' window is narrow enough
# to sit inside the slices' own.
# With a floor, a leaf is trimmed only while its latest register is earlier than the floor.
proc trim_register_leaves {clock tolerance rounds {floor ""}} {
  global block_trim_buffer block_split_buffer
  set added 0
  # Numbers follow the highest in use, since the untrim takes some out.
  set first [next_index clkbuf_trim_]
  for {set round 0} {$round < $rounds} {incr round} {
    set latest [dict create]
    set high -inf
    foreach pin [all_registers -clock_pins -clock $clock] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock]} continue
      set arrival [get_property $pin arrival_max_rise]
      set high [expr {max($high, $arrival)}]
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {![dict exists $latest $net] || [dict get $latest $net] < $arrival} {
        dict set latest $net $arrival
      }
    }
    set count 0
    dict for {net arrival} $latest {
      if {$floor ne "" ? $arrival >= $floor : $high - $arrival <= $tolerance} continue
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} continue
      # A net that also feeds further clock buffers or gates keeps them: only its registers move
      # behind a buffer of their own. Otherwise the buffer goes in front of the driver.
      set registers {}
      set others 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
          lappend registers $iterm
        } else {
          incr others
        }
      }
      set master [[$driver getMaster] getName]
      if {$others || ![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        if {![llength $registers]} continue
        # The split buffer sits at the centre of its registers and, for more than
        # block_split_large_count of them, is as strong as the tree's own leaf buffers. T11g
        # put a BUFx4 at the first of 16 registers spread over 25 um in the spine, and sign-off
        # read 62.7 ps of clock slew at TT at its far sinks (limit 60 ps); the flow's extraction
        # gave 70.0 ps at SS there, and the three other splits of 19 or 20 registers 56 to 58 ps.
        set x 0
        set y 0
        foreach iterm $registers {
          lassign [iterm_centre $iterm] rx ry
          set x [expr {$x + $rx}]
          set y [expr {$y + $ry}]
        }
        set x [expr {$x / [llength $registers]}]
        set y [expr {$y / [llength $registers]}]
        set split_master $block_split_buffer
        if {[info exists ::block_split_large_buffer] && [llength $registers] > $::block_split_large_count} {
          set split_master $::block_split_large_buffer
        }
        add_clock_buffer $split_master clkbuf_trim_[expr {$first + $added}] $net $registers [list $x $y]
      } else {
        set input [$driver findITerm [expr {[regexp {^ICG} $master] ? "CLK" : "A"}]]
        lassign [$driver getLocation] x y
        add_clock_buffer $block_trim_buffer clkbuf_trim_[expr {$first + $added}] [$input getNet] [list $input] [list $x $y]
      }
      incr added
      incr count
    }
    clock_estimate
    lassign [register_window $clock] low high
    puts [format "trim round %d: %d buffers, registers %.1f to %.1f ps" $round $count $low $high]
    if {$count == 0} break
  }
  return $added
}

# UNTRIM
# A trim chosen on placement estimates can be wrong on global routes. T10d's leaves of
# g_slice[4].u_config took three trim buffers at the clock tree stage, behind a 90 um branch that
# the estimates undervalued, and came out 20 ps later than every other register on the trial
# global route; the trim on global routes then delayed 668 leaves to meet them, and 8,100
# endpoints fell short of the hold margin. A leaf whose latest register is later than the given
# quantile of all register arrivals by more than half the tolerance loses its nearest trim
# buffer, in a few rounds.
proc clock_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc leaf_trims {net} {
  set trims {}
  set driver [clock_driver_inst $net]
  while {$driver ne "" && [regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
    if {[regexp {^clkbuf_trim_} [$driver getName]]} {
      lappend trims $driver
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getITerms]] != 2} break
    set driver [clock_driver_inst $input]
  }
  return $trims
}

proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc untrim_late_leaves {clock quantile tolerance rounds} {
  set removed 0
  for {set round 0} {$round < $rounds} {incr round} {
    set latest [dict create]
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock]} continue
      set arrival [get_property $pin arrival_max_rise]
      lappend arrivals $arrival
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {![dict exists $latest $net] || [dict get $latest $net] < $arrival} {
        dict set latest $net $arrival
      }
    }
    set arrivals [lsort -real $arrivals]
    set bound [lindex $arrivals [expr {int($quantile * ([llength $arrivals] - 1))}]]
    set count 0
    set late 0
    dict for {net arrival} $latest {
      if {$arrival - $bound <= $tolerance / 2.0} continue
      incr late
      set trims [leaf_trims $net]
      if {![llength $trims]} continue
      remove_clock_buffer [lindex $trims 0]
      incr count
    }
    puts [format "untrim round %d: %d late leaves above %.1f ps, %d trim buffers removed" $round $late \
      [expr {$bound + $tolerance / 2.0}] $count]
    incr removed $count
    if {$count == 0} break
    clock_estimate
  }
  return $removed
}

# BALANCE
# The chains are padded at their heads to the latest slice pin, and the top's registers are then
# delayed as a whole by buffers ahead of the tree's roots until the middle of their window meets
# the middle of the slices' internal window. Registers that end up late move every chain instead.
# A pad is a chain repeater too, so that the root buffer's load stays as it was.
proc pad_chain {iterm name} {
  global block_clock_buffer
  set head ""
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^clkbuf_(feed|pad)_} [$driver getName]]} break
    set head $driver
    set net [[$driver findITerm A] getNet]
  }
  set input [$head findITerm A]
  set count [llength [lsearch -all -regexp [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] "^clkbuf_pad_${name}_"]]
  add_clock_buffer $block_clock_buffer clkbuf_pad_${name}_$count [$input getNet] [list $input] [$head getLocation]
}

proc block_middles {iterms middle} {
  lmap iterm $iterms {expr {[get_property [iterm_pin $iterm] arrival_max_rise] + $middle}}
}

proc balance_block_clocks {port_net iterms clock window tolerance} {
  global block_trim_buffer block_trim_tolerance_ps block_trim_rounds
  set root_net $::block_root_net
  trim_register_leaves $clock $block_trim_tolerance_ps $block_trim_rounds
  set middle [expr {([lindex $window 0] + [lindex $window 1]) / 2.0}]
  set names [lmap iterm $iterms {regsub -all {\W+} [[$iterm getInst] getName] _}]

  # SLICE PINS
  set latest [tcl::mathfunc::max {*}[block_middles $iterms 0]]
  puts [format "slice pins %s ps" [lmap value [block_middles $iterms 0] {format %.1f $value}]]
  foreach iterm $iterms name $names {
    for {set step 0} {$step < 8} {incr step} {
      if {$latest - [get_property [iterm_pin $iterm] arrival_max_rise] <= $tolerance} break
      pad_chain $iterm $name
      estimate_parasitics -placement
    }
  }
  puts [format "slice pins %s ps after padding" [lmap value [block_middles $iterms 0] {format %.1f $value}]]

  # REGISTERS
  # A step is taken only while the offset is more than half of what the last step moved, and not
  # once the offset has changed sign: T10's registers came within 7.7 ps of the slices and then
  # went back and forth between a delay at the roots and a pad on every chain (about 16 ps each,
  # 5 ps of tolerance) until the step limit, which left the slice windows 34 ps later than needed.
  set port_box [[[ord::get_db_block] findBTerm [$port_net getName]] getBBox]
  set location [list [$port_box xMin] [expr {[$port_box yMin] - 4 * [[ord::get_db_block] getDbUnitsPerMicron]}]]
  set step_ps 0.0
  set previous ""
  for {set step 0} {$step < 16} {incr step} {
    lassign [register_window $clock] low high
    set target [expr {($low + $high) / 2.0}]
    set blocks [block_middles $iterms $middle]
    set mean [expr {[tcl::mathop::+ {*}$blocks] / [llength $blocks]}]
    puts [format "registers %.1f to %.1f ps, slice middles %.1f to %.1f ps" $low $high \
      [tcl::mathfunc::min {*}$blocks] [tcl::mathfunc::max {*}$blocks]]
    set offset [expr {$mean - $target}]
    if {$previous ne ""} {
      set step_ps [expr {abs($previous - $offset)}]
      if {($previous > 0) != ($offset > 0)} break
    }
    set previous $offset
    if {abs($offset) <= max($tolerance, $step_ps / 2.0)} break
    if {$mean > $target} {
      set roots {}
      foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^clkbuf_(feed|pad)_} [[$iterm getInst] getName]]} {
          lappend roots $iterm
        }
      }
      add_clock_buffer $block_trim_buffer clkbuf_delay_$step $root_net $roots $location
    } else {
      foreach iterm $iterms name $names {
        pad_chain $iterm $name
      }
    }
    estimate_parasitics -placement
  }
  # The tree builder's non-default rules come off. With the rules on, the first buffer removal
  # in the repair on global routes leaves the incremental router a negative edge usage (GRT-0228,
  # usage 65535), while with the rules on and removal skipped, or removal with the rules off, the
  # repair round finishes (scripts/ndr_trial.tcl on the clock tree of run T6).
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  foreach iterm $iterms {
    set arrival [get_property [iterm_pin $iterm] arrival_max_rise]
    puts [format "%s: pin %.1f ps, internal %.1f to %.1f ps" [[$iterm getInst] getName] $arrival \
      [expr {$arrival + [lindex $window 0]}] [expr {$arrival + [lindex $window 1]}]]
  }
}


# CORNER WINDOWS
# Register arrivals and slice sink windows (pin arrival plus the view's clock tree paths) at SS
# (late) and FF (early): {registers low, registers high, slices low, slices high} per corner.
proc corner_windows {clock iterms} {
  global block_view_slow block_view_fast block_clock_pin
  set views [dict create ss [view_clock_window $block_view_slow $block_clock_pin] \
    ff [view_clock_window $block_view_fast $block_clock_pin]]
  set result [dict create]
  foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
      lappend arrivals [get_property $pin $property]
    }
    lassign [dict get $views $corner] first last
    set low inf
    set high -inf
    foreach iterm $iterms {
      set arrival [get_property [iterm_pin $iterm] $property]
      set low [expr {min($low, $arrival + $first)}]
      set high [expr {max($high, $arrival + $last)}]
    }
    dict set result $corner [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $low $high]
  }
  return $result
}

# The SS delay to add to the registers (negative: to every slice) that gives the smallest larger
# skew of the two corners with the SS insertion at most the limit, and the skews it predicts. A
# step moves FF arrivals by the FF to SS ratio of the registers' own latency.
proc best_register_shift {windows limit} {
  lassign [dict get $windows ss] rl_ss rh_ss sl_ss sh_ss
  lassign [dict get $windows ff] rl_ff rh_ff sl_ff sh_ff
  set ratio [expr {($rl_ff + $rh_ff) / ($rl_ss + $rh_ss)}]
  set best ""
  for {set tenth -1000} {$tenth <= 1000} {incr tenth} {
    set shift [expr {$tenth / 10.0}]
    set registers [expr {max($shift, 0.0)}]
    set slices [expr {max(-$shift, 0.0)}]
    set top_ss [expr {max($rh_ss + $registers, $sh_ss + $slices)}]
    set skew_ss [expr {$top_ss - min($rl_ss + $registers, $sl_ss + $slices)}]
    set skew_ff [expr {max($rh_ff + $ratio * $registers, $sh_ff + $ratio * $slices) \
      - min($rl_ff + $ratio * $registers, $sl_ff + $ratio * $slices)}]
    if {$top_ss > $limit && $shift != 0} continue
    set worst [expr {max($skew_ss, $skew_ff)}]
    if {$best eq "" || $worst < [lindex $best 0] - 1e-6 ||
        (abs($worst - [lindex $best 0]) <= 1e-6 && abs($shift) < abs([lindex $best 1]))} {
      set best [list $worst $shift $skew_ss $skew_ff]
    }
  }
  return [lrange $best 1 end]
}

# BALANCE ON GLOBAL ROUTES
# The tree is balanced on placement estimates, and the routed clock came out with the top's
# registers about 40 ps early against the slices and the longest chains 25 ps late. Before
# detailed routing the balance is measured again on the global routes and mended in a few
# rounds: pads on early chains, then delay at the register tree's roots (or a pad on every
# chain) for the register window, then trim of early register leaves. Each change is routed by
# the incremental global router before the next measurement.
proc clock_estimate {} {
  if {[info exists ::clock_estimate_routes] && $::clock_estimate_routes} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

proc next_index {prefix} {
  set next 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}(\\d+)\$" [$inst getName] -> index]} {
      set next [expr {max($next, $index + 1)}]
    }
  }
  return $next
}

proc count_insts {pattern} {
  llength [lsearch -all -regexp [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
}

proc route_balance_block_clocks {port_net iterms clock window tolerance rounds} {
  global block_trim_buffer block_trim_tolerance_ps
  set middle [expr {([lindex $window 0] + [lindex $window 1]) / 2.0}]
  set names [lmap iterm $iterms {regsub -all {\W+} [[$iterm getInst] getName] _}]
  set root_net $::block_root_net
  set port_box [[[ord::get_db_block] findBTerm [$port_net getName]] getBBox]
  set location [list [$port_box xMin] [expr {[$port_box yMin] - 4 * [[ord::get_db_block] getDbUnitsPerMicron]}]]
  set start [count_insts {^clkbuf_(pad|delay|trim)_}]
  set ::clock_estimate_routes 1
  global_route -start_incremental

  # SLICE PINS
  # The first round adds one pad to each early chain and measures what a pad is worth there.
  set pad_ps 0.0
  for {set round 0} {$round < $rounds} {incr round} {
    set pins [block_middles $iterms 0]
    set latest [tcl::mathfunc::max {*}$pins]
    puts [format "route balance %d: slice pins %s ps" $round [lmap value $pins {format %.1f $value}]]
    set padded {}
    foreach iterm $iterms name $names arrival $pins {
      set gap [expr {$latest - $arrival}]
      if {$gap <= $tolerance} continue
      # Once a pad's worth is measured, a chain takes the whole number of pads nearest its gap.
      set pads [expr {$pad_ps > 0 ? int(round($gap / $pad_ps)) : 1}]
      if {$pads == 0} continue
      for {set pad 0} {$pad < $pads} {incr pad} {
        pad_chain $iterm $name
      }
      lappend padded $iterm $arrival $pads
    }
    if {![llength $padded]} break
    clock_estimate
    set steps {}
    foreach {iterm arrival pads} $padded {
      lappend steps [expr {([get_property [iterm_pin $iterm] arrival_max_rise] - $arrival) / $pads}]
    }
    set pad_ps [expr {max(2.0, [tcl::mathop::+ {*}$steps] / [llength $steps])}]
    puts [format "route balance %d: %d chains padded, %.1f ps a pad" $round [expr {[llength $padded] / 3}] $pad_ps]
  }

  # LATE LEAVES
  untrim_late_leaves $clock $::block_untrim_quantile $block_trim_tolerance_ps 2

  # REGISTERS
  # The slices' feeds are about half wire delay, which does not shrink at FF, while the register
  # tree is nearly all gate delay: T9, balanced at SS, had the top's registers 20 to 100 ps ahead
  # of the slices at FF (skew 115.8 ps there, 73.4 ps at SS). The registers therefore move to the
  # shift that gives the smallest larger skew of the two corners, within the insertion limit. A
  # step (a delay at the roots or a pad on every chain) is taken only while the distance to that
  # shift is more than half of what the last step moved, so that the window does not pass it.
  set step_ps 0.0
  set previous ""
  for {set round 0} {$round < $rounds} {incr round} {
    set windows [corner_windows $clock $iterms]
    lassign [best_register_shift $windows [expr {$::max_insertion_ps - $::block_insertion_reserve_ps}]] \
      offset skew_ss skew_ff
    if {$previous ne ""} {
      set step_ps [expr {abs($previous - $offset)}]
    }
    set previous $offset
    dict with windows {
      puts [format "route balance %d: SS registers %.1f to %.1f, slices %.1f to %.1f; FF registers %.1f to %.1f,\
 slices %.1f to %.1f ps" $round {*}$ss {*}$ff]
    }
    puts [format "route balance %d: register shift %.1f ps for skew %.1f ps at SS and %.1f ps at FF" $round \
      $offset $skew_ss $skew_ff]
    if {abs($offset) <= max($tolerance, $step_ps / 2.0)} break
    if {$offset > 0} {
      set roots {}
      foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^clkbuf_(feed|pad)_} [[$iterm getInst] getName]]} {
          lappend roots $iterm
        }
      }
      add_clock_buffer $block_trim_buffer clkbuf_delay_route_$round $root_net $roots $location
    } else {
      foreach iterm $iterms name $names {
        pad_chain $iterm $name
      }
    }
    clock_estimate
  }

  # REGISTER LEAVES
  # On global routes a leaf is trimmed only where its registers come before the slices' earliest
  # sink at SS, which is all that the skew over every sink asks. T11 trimmed every leaf more than
  # 25 ps before the latest register: 538 buffers on a window that already lay within 4.5 ps of
  # the slices' (502.9 to 557.9 against 486.4 to 553.4 ps), which raised the registers' top to
  # 572.2 ps; its database after the stage had 5,957 scan shift paths (Q to SI) within the 55 ps
  # hold margin at FF on placement estimates, where T9's, with 48 buffers from this balance, had 202.
  set floor [lindex [dict get [corner_windows $clock $iterms] ss] 2]
  puts [format "route balance: leaves trimmed up to the slices' earliest sink, %.1f ps" $floor]
  trim_register_leaves $clock $block_trim_tolerance_ps 2 $floor
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set ::clock_estimate_routes 0
  return [expr {[count_insts {^clkbuf_(pad|delay|trim)_}] - $start}]
}
