# CLOCK LEAVES ON THE ROUTED DATABASE
# The tree builder can leave a leaf whose sinks lie far apart: in slice run 10, the leaf
# clknet_leaf_7 of stage gate 10 sat at x = 62 um with sinks from 16 to 130 um, and sign-off read
# 80.8 ps of clock slew at TT on its far sinks (limit 60 ps). A sink farther than the reach below
# from its leaf buffer moves to the nearest leaf buffer of the same tree within that reach, and
# only the leaves whose sinks changed are routed again. With no such sink the closed database
# stays as it is.
source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/stream.tcl
source flow/eco_route.tcl
read_db $out/closed.odb
set ::clock_tree_built 1
read_constraints $sdc_file
source flow/scan_enable.tcl
set_wire_estimates
set_dont_use $dont_use_cells
set_thread_count $route_threads
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr {40.0 * $micron}]

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The first cell above a leaf that the tree builder did not name as its own buffer: a clock gate,
# a delay buffer ahead of the register tree, or the clock port.
proc tree_root {inst} {
  while {[regexp {^clkbuf_} [$inst getName]]} {
    set net [[$inst findITerm A] getNet]
    set driver [net_driver_inst $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst $driver
  }
  return [$inst getName]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LEAVES BY TREE
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_} [$inst getName]]} continue
  dict lappend leaves [tree_root $inst] $inst
}

# FAR SINKS
set moves {}
dict for {root buffers} $leaves {
  foreach buffer $buffers {
    lassign [center $buffer] bx by
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [center [$iterm getInst]] sx sy
      if {abs($sx - $bx) + abs($sy - $by) <= $reach} continue
      set nearest NULL
      set best $reach
      foreach other $buffers {
        if {$other eq $buffer} continue
        lassign [center $other] ox oy
        set distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
        if {$distance < $best} {
          set best $distance
          set nearest $other
        }
      }
      lappend moves [list $iterm $buffer $nearest [expr {(abs($sx - $bx) + abs($sy - $by)) / $micron}] \
        [expr {$best / $micron}]]
    }
  }
}
set moved 0
foreach move $moves {
  lassign $move iterm buffer nearest distance best
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$nearest eq "NULL"} {
    puts [format "closure clock: %s lies %.1f um from %s, and no leaf of its tree is nearer" $name $distance \
      [$buffer getName]]
    continue
  }
  puts [format "closure clock: %s moves from %s (%.1f um) to %s (%.1f um)" $name [$buffer getName] $distance \
    [$nearest getName] $best]
  incr moved
}
if {$moved == 0} {
  puts "closure clock: no clock sink lies beyond [expr {$reach / $micron}] um of its leaf, no change"
  write_figures $out/closure_clock_summary.rpt [dict create sinks_moved 0]
  exit
}

# GUIDES
remove_fillers
eco_start_state
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -congestion_report_file $out/closure_clock_congestion.rpt
global_route -start_incremental

# MOVES
foreach move $moves {
  lassign $move iterm buffer nearest
  if {$nearest eq "NULL"} continue
  $iterm disconnect
  $iterm connect [[$nearest findITerm Y] getNet]
}
set ::eco_new_cells {}
set rerouted [eco_changed_nets]
puts "closure clock: $moved sinks moved, [llength $rerouted] nets to route"
global_route -end_incremental -congestion_report_file $out/closure_clock_congestion_incremental.rpt

# DETAILED ROUTE
# The tree's root nets keep their double-spacing rule, which the router reads against routed
# wires next to the rails as spacing errors it cannot mend (see flow/eco_slice.tcl). The rule is
# taken off, so the router holds every wire to the LEF's spacing, as sign-off does.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set violations [eco_detailed_route $out/closure_clock_route]
if {[check_antennas -report_file $out/closure_clock_antenna.rpt]} {
  error "antenna violations after the clock leaves' route, see $out/closure_clock_antenna.rpt"
}

# FILLERS
# The closed database is read from DEF and carries no global connection rules, so they are set again.
filler_placement $filler_cells
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies

# DATABASE, NETLIST AND DEF
# All three are written before extraction, which drops the router's patches.
write_db $out/closed.odb
write_def $out/closed.def
write_verilog $out/closed.v

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/closed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/closed.spef
}
report_timing_summary $out/closure_clock
report_clock_sinks $out/closure_clock
tee -quiet -file $out/closure_clock_slew.rpt {report_check_types -max_slew -max_capacitance -violators}
eco_figures $out/closure_clock_summary.rpt [dict create sinks_moved $moved router_violations $violations]
save_layout_image $out/closed.png

# GDS
write_stream $out/closed.def $out/closed.gds

if {$violations > 0} {
  error "$violations routing violations remain after the clock leaves' route, see $out/closure_clock_route.drc.rpt"
}
