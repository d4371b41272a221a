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
proc trim_register_leaves {clock tolerance rounds} {
  global block_trim_buffer
  set added 0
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
      if {$high - $arrival <= $tolerance} continue
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} continue
      set master [[$driver getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set input [$driver findITerm A]
      } elseif {[regexp {^ICG} $master]} {
        set input [$driver findITerm CLK]
      } else {
        continue
      }
      lassign [$driver getLocation] x y
      add_clock_buffer $block_trim_buffer clkbuf_trim_$added [$input getNet] [list $input] [list $x $y]
      incr added
      incr count
    }
    estimate_parasitics -placement
    lassign [register_window $clock] low high
    puts [format "trim round %d: %d buffers, registers %.1f to %.1f ps" $round $count $low $high]
    if {$count == 0} break
  }
  return $added
}

# BALANCE
# The top's registers are delayed as a whole by buffers ahead of the tree's roots when the blocks
# arrive late, and each early block gets buffers in front of its pin.
proc balance_block_clocks {root_net iterms clock window tolerance} {
  global block_clock_buffer block_trim_buffer block_trim_tolerance_ps block_trim_rounds
  trim_register_leaves $clock $block_trim_tolerance_ps $block_trim_rounds
  set middle [expr {([lindex $window 0] + [lindex $window 1]) / 2.0}]
  set feeds [lmap iterm $iterms {expr {"clkbuf_feed_[regsub -all {\W+} [[$iterm getInst] getName] _]_1"}}]
  for {set step 0} {$step < 12} {incr step} {
    lassign [register_window $clock] low high
    set target [expr {($low + $high) / 2.0}]
    set latest -inf
    foreach iterm $iterms {
      set latest [expr {max($latest, [get_property [iterm_pin $iterm] arrival_max_rise] + $middle)}]
    }
    puts [format "registers %.1f to %.1f ps, latest block middle %.1f ps" $low $high $latest]
    if {$latest - $target <= $tolerance} break
    set roots {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $feeds} {
        lappend roots $iterm
      }
    }
    set port_box [[[ord::get_db_block] findBTerm [$root_net getName]] getBBox]
    add_clock_buffer $block_clock_buffer clkbuf_delay_$step $root_net $roots \
      [list [$port_box xMin] [expr {[$port_box yMin] - 4 * [[ord::get_db_block] getDbUnitsPerMicron]}]]
    estimate_parasitics -placement
  }
  lassign [register_window $clock] low high
  set target [expr {($low + $high) / 2.0}]
  foreach iterm $iterms {
    set name [regsub -all {\W+} [[$iterm getInst] getName] _]
    for {set step 0} {$step < 12} {incr step} {
      set arrival [get_property [iterm_pin $iterm] arrival_max_rise]
      if {$target - ($arrival + $middle) <= $tolerance} break
      add_clock_buffer $block_trim_buffer clkbuf_pad_${name}_$step [$iterm getNet] [list $iterm] [iterm_centre $iterm]
      estimate_parasitics -placement
    }
    puts [format "%s: pin %.1f ps, internal %.1f to %.1f ps, registers' middle %.1f ps" [[$iterm getInst] getName] \
      [get_property [iterm_pin $iterm] arrival_max_rise] [expr {[get_property [iterm_pin $iterm] arrival_max_rise] + [lindex $window 0]}] \
      [expr {[get_property [iterm_pin $iterm] arrival_max_rise] + [lindex $window 1]}] $target]
  }
}
