# CLOCK LEAVES ON THE ROUTED DATABASE
# The tree builder can leave a leaf whose sinks lie far apart: in slice run 10, the leaf
# clknet_leaf_7 of stage gate 10 sat at x = 62 um with sinks from 16 to 130 um, and sign-off read
# 80.8 ps of clock slew at TT on its far sinks (limit 60 ps). Only the leaves that change are
# routed again, and with none the closed database stays as it is.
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

# SLOW SINKS
# Sign-off reads clock slew at TT on its own extraction, about 5% above the flow's SS figure on the
# same pins in run 10 (80.8 against 77.2 ps). A leaf with a sink over the flow's limit at SS, or with
# a sink beyond the reach, has those sinks moved to a nearer leaf of its tree where one lies within
# the reach. A leaf that still has a slow sink left takes a stronger buffer.
foreach corner {ss ff} {
  read_spef -corner $corner $out/closed.spef
}
set slew_limit_ps 50.0
set stronger_buffer BUFx16f_ASAP7_75t_SL
proc sink_slew {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}

set moves {}
set resized {}
dict for {root buffers} $leaves {
  foreach buffer $buffers {
    lassign [center $buffer] bx by
    set net [[$buffer findITerm Y] getNet]
    set slow_left 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [center [$iterm getInst]] sx sy
      set distance [expr {abs($sx - $bx) + abs($sy - $by)}]
      set slew [sink_slew $iterm]
      if {$distance <= $reach && $slew <= $slew_limit_ps} continue
      set nearest NULL
      set best [expr {min($distance, $reach)}]
      foreach other $buffers {
        if {$other eq $buffer} continue
        lassign [center $other] ox oy
        set other_distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
        if {$other_distance < $best} {
          set best $other_distance
          set nearest $other
        }
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$nearest eq "NULL"} {
        puts [format "closure clock: %s at %.1f um and %.1f ps from %s, no nearer leaf of its tree" $name \
          [expr {$distance / $micron}] $slew [$buffer getName]]
        if {$slew > $slew_limit_ps} {
          set slow_left 1
        }
        continue
      }
      puts [format "closure clock: %s at %.1f um and %.1f ps moves from %s to %s (%.1f um)" $name \
        [expr {$distance / $micron}] $slew [$buffer getName] [$nearest getName] [expr {$best / $micron}]]
      lappend moves [list $iterm $nearest]
    }
    if {$slow_left && [[$buffer getMaster] getName] ne $stronger_buffer} {
      puts "closure clock: [$buffer getName] ([[$buffer getMaster] getName]) takes $stronger_buffer"
      lappend resized $buffer
    }
  }
}
if {![llength $moves] && ![llength $resized]} {
  puts "closure clock: every clock sink within [expr {$reach / $micron}] um and $slew_limit_ps ps of its leaf, no change"
  write_figures $out/closure_clock_summary.rpt [dict create sinks_moved 0 leaves_resized 0]
  exit
}

# GUIDES
remove_fillers
eco_start_state
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -congestion_report_file $out/closure_clock_congestion.rpt
global_route -start_incremental

# MOVES AND STRONGER LEAVES
# A resized buffer is legalized like a new cell, and the wires of both its nets are routed again.
foreach move $moves {
  lassign $move iterm nearest
  $iterm disconnect
  $iterm connect [[$nearest findITerm Y] getNet]
}
set ::eco_new_cells {}
foreach buffer $resized {
  replace_cell [get_cells [$buffer getName]] $stronger_buffer
  dict unset start_cells [$buffer getName]
  lappend ::eco_new_cells [$buffer getName]
}
if {[llength $::eco_new_cells]} {
  eco_legalize
}
set rerouted [eco_changed_nets]
foreach buffer $resized {
  foreach pin {A Y} {
    set net [[$buffer findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
}
set moved [llength $moves]
puts "closure clock: $moved sinks moved, [llength $resized] leaves resized, [llength [lsort -unique $rerouted]] nets to route"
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
eco_figures $out/closure_clock_summary.rpt [dict create sinks_moved $moved leaves_resized [llength $resized] \
  router_violations $violations]
save_layout_image $out/closed.png

# GDS
write_stream $out/closed.def $out/closed.gds

# A stage that leaves routing violations has asked for a full route in a session of its own
# (flow/route_full.tcl), which its make recipe runs next and which writes these results again.
if {$violations > 0 && ![file exists $out/closure_clock_route.full_request]} {
  error "$violations routing violations remain and no full route was requested"
}
