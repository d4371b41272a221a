source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
read_db $out/place.odb
read_constraints $sdc_file
apply_reserve
unset_case_analysis [get_ports scan_en]
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# MACRO CLOCK PINS
# The tree builder would give the register files a tree of their own, clocked well ahead of
# the flops. Their clock pins leave the clock net here and join the register tree once it is built.
set root_net [[[ord::get_db_block] findBTerm clk_core] getNet]
set macro_iterms {}
foreach macro [expr {[llength $macro_clock_pins] ? [find_blocks .] : {}}] {
  foreach pin $macro_clock_pins {
    set iterm [$macro findITerm $pin]
    if {[$iterm getNet] ne $root_net} {
      error "[$macro getName]/$pin is not on clk_core"
    }
    $iterm disconnect
    lappend macro_iterms $iterm
  }
}

# BLOCK CLOCK PINS
# A top keeps its blocks' clock pins off the tree builder's net, which would balance them coarsely
# against the registers through the views' clock tree paths.
set block_iterms {}
if {[info exists block_clock_pin]} {
  source flow/block_clock.tcl
  set block_iterms [disconnect_block_clocks $root_net]
}

# CLOCK GATES
# Synthesis maps each clock gate to ICGx1 in RVT, which drives its branch's root buffer slowly.
# The deepest gated branch sets the delay buffers that the tree builder puts ahead of the other
# registers, and so the insertion of the whole tree. Before the tree is built the gates move to
# the cell that the settings give.
if {[info exists cts_gate_cell]} {
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $cts_gate_cell} {
      replace_cell [get_cells [$inst getName]] $cts_gate_cell
      incr gates
    }
  }
  puts "cts: $gates clock gates moved to $cts_gate_cell"
  detailed_placement
}

# CLOCK TREE
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets
report_cts -out_file $out/cts_tree.rpt

# MACRO CLOCK BUFFERS
# Each macro gets a buffer of its own in front of its clock pins, driven from the net one level
# above the nearest leaf of the ungated register tree, so that it arrives with the flops there.
# The buffer is larger than a leaf buffer, since the two clock pins of a register file load it
# with 50 fF.
proc ungated_leaf_nets {root} {
  set leaves {}
  set visited [dict create $root 1]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(SDF|DFF)} [$master getName]] && $net ne $root && $net ni $leaves} {
        lappend leaves $net
      }
      if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $visited $next]} {
          dict set visited $next 1
          lappend queue $next
        }
      }
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

set leaf_nets [ungated_leaf_nets $root_net]
set macro_buffers {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach macro [expr {[llength $macro_clock_pins] ? [find_blocks .] : {}}] {
  set macro_pins [lmap iterm $macro_iterms {expr {[$iterm getInst] eq $macro ? $iterm : [continue]}}]
  set box [[lindex $macro_pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach net $leaf_nets {
    lassign [[[net_driver $net] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net of the register tree for [$macro getName]"
  }
  set leaf_buffer [[net_driver $best] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set names {}
  foreach iterm $macro_pins {
    $iterm connect $parent
    lappend names "[$macro getName]/[[$iterm getMTerm] getName]"
  }
  # The buffer stands in the hold band in front of the pin wall; legalization moves it to a site.
  set offset [expr {$macro_halo * $dbu}]
  set buffer_x [expr {[$box xMax] <= [[$macro getBBox] xMin] + $offset ? [$box xMin] - $offset : [$box xMax] + $offset}]
  insert_buffer -buffer_cell $macro_clock_buffer -net [$parent getName] -load_pins [get_pins $names] \
    -location [list [expr {$buffer_x / $dbu}] [expr {$pin_y / $dbu}]] \
    -buffer_name clkbuf_macro_[regsub -all {\W} [$macro getName] _] -net_name clknet_macro_[regsub -all {\W} [$macro getName] _]
  lappend macro_buffers [[net_driver [[lindex $macro_pins 0] getNet]] getInst]
}

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean clock arrival at the registers, which the SDC reads
# from the built tree once clock_tree_built is set.
set ::clock_tree_built 1
read_constraints $sdc_file
apply_reserve
source flow/scan_enable.tcl
estimate_parasitics -placement

# MACRO CLOCK ARRIVAL
# A macro that is clocked later than the flops' mean by more than the tolerance has its buffer's
# input moved one level up the tree, at most three times.
proc mean_flop_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
foreach buffer $macro_buffers {
  for {set step 0} {$step < 3} {incr step} {
    set target [mean_flop_arrival]
    set output [[$buffer findITerm Y] getNet]
    set sink [lindex [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set arrival [get_property [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] arrival_max_rise]
    set input [$buffer findITerm A]
    set upper [[net_driver [$input getNet]] getInst]
    puts [format "%s: macro clock %.1f ps, flops' mean %.1f ps at SS" [$buffer getName] $arrival $target]
    if {$arrival - $target < $macro_clock_tolerance_ps || ![regexp {^(BUF|INV|CKINV)} [[$upper getMaster] getName]]} break
    set net [[$upper findITerm A] getNet]
    $input disconnect
    $input connect $net
    puts "[$buffer getName] moves to [$net getName]"
    estimate_parasitics -placement
  }
}
# BLOCK CLOCK FEEDS
if {[llength $block_iterms]} {
  feed_block_clocks $root_net $block_iterms
  estimate_parasitics -placement
  balance_block_clocks $root_net $block_iterms clk_core [view_clock_window $block_view_slow $block_clock_pin] \
    $block_clock_tolerance_ps
}
report_clock_sinks $out/cts_pre_repair
report_timing_summary $out/cts_pre_repair

# TIMING REPAIR
# Hold is repaired with a margin at the fast corner, since timing across the hierarchy reads
# hold inside a slice a few picoseconds worse than the slice alone. A top's tree is balanced again
# on a trial global route after this (flow/cts_top.tcl), and its hold is repaired on global routes
# in the route stage, so it gets no hold repair here: T9 found 8,358 endpoints short of the margin
# at this point and 495 on global routes after the balance, and T10b repaired the first set with
# 8,410 buffers until it stopped on the buffer limit (RSZ-0060).
set repair_hold_here [expr {![llength $block_iterms]}]
repair_timing -setup -setup_margin $setup_margin_ps
if {$repair_hold_here} {
  repair_timing -hold -hold_margin $route_hold_margin_ps
}
detailed_placement
optimize_mirroring

# Legalization and mirroring move the short scan paths enough to lose the hold margin, so a
# second, smaller round of repair follows them.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
if {$repair_hold_here} {
  repair_timing -hold -hold_margin $route_hold_margin_ps
}
detailed_placement
check_placement

# CHECKS
estimate_parasitics -placement
check_constrained
check_macros
global_connect
check_supplies
write_db $out/cts.odb

# REPORTS
report_timing_summary $out/cts
set sinks [report_clock_sinks $out/cts]
set figures [area_figures]
write_figures $out/cts_area.rpt $figures
if {[dict get $figures slvt_pct] > 32.0} {
  error "SLVT is [format %.1f [dict get $figures slvt_pct]]% of cells"
}
if {[dict get $sinks insertion_max_ps] > $max_insertion_ps} {
  error "clock insertion delay is [dict get $sinks insertion_max_ps] ps, above $max_insertion_ps ps"
}
if {[dict get $sinks skew_ps] > $max_skew_ps} {
  error "clock skew is [dict get $sinks skew_ps] ps, above $max_skew_ps ps"
}
