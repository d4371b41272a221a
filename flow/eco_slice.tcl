source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/stream.tcl
source flow/scan_chains.tcl
source flow/eco_route.tcl
source flow/eco_crossing.tcl
# Rounds that route the named nets again left the ECO slice's violations as they were: run 17's 113
# through two rounds, and a trial at 11583de 113 twice. A full route of the same ECO routed clean
# in 1,552 s, and the closure then met timing (flow/closure.tcl). So where the first round leaves
# violations, the slice is routed in full at once, in a session of its own (flow/route_full.tcl).
set eco_ripup_halo {}
set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $sdc_file
source flow/scan_enable.tcl
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
eco_start_state

# GLOBAL ROUTE
# The start database has wires but no guides. Every net is routed globally once, so that the
# detailed router has a guide for each net and the incremental router a routing to update.
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -congestion_report_file $out/eco_congestion.rpt
global_route -start_incremental

# PATCH
source $::env(ECO_PATCH)
foreach name $::eco_dead_cells {
  odb::dbInst_destroy [$block findInst $name]
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# HOLD ON THE NEW PATHS
# A new flop joins its scan chain between flops of other clock leaves, and the skew between the
# leaves can leave the shift path short at FF. A path through a new cell that misses hold with the
# route stage's margin gets buffers in front of its endpoint, one at a time and at most four.
estimate_parasitics -placement
set new_outputs {}
foreach name $::eco_new_cells {
  lappend new_outputs {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
}
# STA's names drop the escapes of the database's, so endpoints are kept as pins.
set short_endpoints {}
foreach scene {ss ff} {
  foreach path [find_timing_paths -through $new_outputs -path_delay min -scenes $scene -group_path_count 100 \
      -endpoint_path_count 1 -slack_max $route_hold_margin_ps] {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "" && $iterm ne "NULL" && [get_full_name $pin] ni [lmap item $short_endpoints {get_full_name $item}]} {
      lappend short_endpoints $pin
    }
  }
}
set micron [$block getDbUnitsPerMicron]
foreach pin $short_endpoints {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  for {set count 0} {$count < 4} {incr count} {
    set hold [get_property $pin slack_min]
    if {$hold >= $route_hold_margin_ps} break
    if {[get_property $pin slack_max] < 50} {
      puts [format "eco: %s keeps %.1f ps of hold, its setup slack leaves no room for a buffer" [get_full_name $pin] $hold]
      break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
      -buffer_name eco_hold -net_name eco_hold_net
    estimate_parasitics -placement
  }
  puts [format "eco: %s hold %.1f ps after %d buffers" [get_full_name $pin] [get_property $pin slack_min] $count]
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![is_filler $inst] && [$inst getName] ni $::eco_new_cells} {
    lappend ::eco_new_cells [$inst getName]
  }
}

# SETUP ON THE NEW PATHS
# A new cell starts at the mean of the cells that share its nets, so a new register can sit far
# from the driver of its D pin. On run 10's ECO base the flop u_datapath.diagonal_fits_s16 stood
# 53 um from eco_5, an INVx1 that then drove 12.5 fF and missed setup by 13.2 ps at SS after
# routing. A path through new cells whose setup slack on placement estimates is under
# eco_setup_margin_ps is mended over a few rounds. Each combinational cell on it moves to SLVT
# first, a new cell in its own size and an existing one only so (registers and clock gates keep
# theirs): a threshold swap keeps the footprint and the pins, so an existing cell keeps its place
# and its wires. A new cell that is SLVT already takes the next drive strength of its family. The
# new cells come from the ECO synthesis in all three thresholds, and sizes alone left run 17's
# S16 compare at -15.2 ps on placement estimates (-56.0 ps after routing), through four new RVT
# and LVT cells.
set eco_setup_margin_ps 60
proc eco_slvt_master {master} {
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt]} {
    return ""
  }
  set lib_cell [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {![llength $lib_cell] || [get_property [lindex $lib_cell 0] dont_use]} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}
proc eco_stronger_master {master} {
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] ||
      ![regexp {^([A-Za-z0-9]+?)x([0-9]*)(p[0-9]+)?([a-z]*)_(ASAP7_75t_[A-Z]+)$} $master -> family size fraction suffix vt]} {
    return ""
  }
  set size [expr {($size eq "" ? 0 : $size) + ($fraction eq "" ? 0 : 0.5)}]
  set best ""
  set best_size inf
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp {^([A-Za-z0-9]+?)x([0-9]*)(p[0-9]+)?([a-z]*)_(ASAP7_75t_[A-Z]+)$} $name -> f s p x v]} continue
      if {$f ne $family || $v ne $vt} continue
      set s [expr {($s eq "" ? 0 : $s) + ($p eq "" ? 0 : 0.5)}]
      if {$s <= $size || $s >= $best_size} continue
      set lib_cell [get_lib_cells -quiet */$name]
      if {![llength $lib_cell] || [get_property [lindex $lib_cell 0] dont_use]} continue
      set best $name
      set best_size $s
    }
  }
  return $best
}
estimate_parasitics -placement
set sized {}
for {set round 0} {$round < 5} {incr round} {
  set new_outputs {}
  foreach name $::eco_new_cells {
    lappend new_outputs {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
  }
  set changed 0
  foreach path [find_timing_paths -through $new_outputs -path_delay max -scenes ss -group_path_count 50 \
      -endpoint_path_count 1 -slack_max $eco_setup_margin_ps] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {$name in $sized} continue
      set master [eco_slvt_master [get_property $cell ref_name]]
      if {$master eq "" && $name in $::eco_new_cells} {
        set master [eco_stronger_master [get_property $cell ref_name]]
      }
      if {$master eq ""} continue
      puts [format "eco: %s (%s) takes %s, slack %.1f ps at %s" $name [get_property $cell ref_name] $master \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      replace_cell $cell $master
      lappend sized $name
      incr changed
    }
  }
  if {!$changed} break
  estimate_parasitics -placement
  set sized {}
}

# PLACEMENT AND GLOBAL ROUTE
# Moving the 21 existing cells whose pins the patch reconnects along with the new ones
# (::eco_relieved_cells of flow/eco_route.tcl: sparse places, a free site either side, all their
# nets routed again) was tried on run 10's ECO base and left 108 violations after a full detailed
# route (82 shorts on M2, 24 end-of-line keep-outs) against 6 without it, so only new cells move.
# A relief after the first routing round, for the existing cells under each remaining violation,
# found none: the places looked up lie inside the outlines of new cells (eco_2, eco_35, diagonal_flag), where
# the new nets meet wires of existing ones (runs/run13-t11.rst).
set ::eco_spread_cells $::eco_new_cells
# The fillers outside the lifted boxes stay where they are. On run 17's base the legalizer moved
# some of them aside for new cells and then found no place for two (DPL-0036), so they are locked.
set ::eco_lock_fillers 1
eco_legalize
set rerouted [eco_changed_nets]
set crossing [eco_crossing_nets]
lappend rerouted {*}$crossing
puts "eco: [llength $rerouted] nets to route"
global_route -end_incremental -congestion_report_file $out/eco_congestion_incremental.rpt
if {[llength $crossing]} {
  global_route -congestion_report_file $out/eco_congestion_crossing.rpt
}

# DETAILED ROUTE
# The clock tree's root nets keep their double-spacing rule from the tree stage. The router then
# reads their routed wires next to the rails at the clock pins as spacing errors all over the die
# (223 of 250 markers after two passes), which it cannot mend on wires it does not route. The rule
# is taken off, so the router holds every wire to the LEF's spacing, as sign-off does.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set violations [eco_detailed_route $out/eco_route]
if {[check_antennas -report_file $out/eco_antenna.rpt]} {
  error "antenna violations after the ECO route, see $out/eco_antenna.rpt"
}

# FILLERS
filler_placement -prefix ECO_FILLER_ $filler_cells
check_placement
global_connect
check_supplies

# REGISTER NAMES
# A kept register whose function changed may carry a new type in the new synthesis's name
# ($_SDFF_PP0_ to $_SDFF_PP1_ for a new reset value). It takes that name after routing, so that no
# net counts as changed for it and equivalence pairs it with the new synthesis.
if {[info exists ::eco_register_names]} {
  foreach pair $::eco_register_names {
    lassign $pair old_name new_name
    set inst [$block findInst $old_name]
    if {$inst eq "NULL" || [$block findInst $new_name] ne "NULL"} {
      error "eco: register $old_name cannot take the name $new_name"
    }
    $inst rename $new_name
    dict set start_cells $new_name [dict get $start_cells $old_name]
    dict unset start_cells $old_name
    puts "eco: $old_name renamed $new_name"
  }
}

# DATABASE, NETLIST AND DEF
# The routed ECO is written as the base's route stage writes its result, and the base's closure
# (flow/closure.tcl, threshold swaps only, which keep every wire) then times it on extracted
# parasitics and writes the closed database. All three are written before extraction, which
# drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_scan_chains $out/scan_chains.rpt $scan_chains

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/final.spef
}
report_timing_summary $out/final
report_clock_sinks $out/final
tee -quiet -file $out/final_slew.rpt {report_check_types -max_slew -max_capacitance -violators}
eco_figures $out/eco_summary.rpt [dict create router_violations $violations]
save_layout_image $out/final.png

# A stage that leaves routing violations has asked for a full route in a session of its own
# (flow/route_full.tcl), which its make recipe runs next and which writes these results again.
if {$violations > 0 && ![file exists $out/eco_route.full_request]} {
  error "$violations routing violations remain and no full route was requested"
}
