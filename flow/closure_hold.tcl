# HOLD BUFFERS ON THE ROUTED DATABASE
# The closure's swaps keep every wire, and a hold miss that they leave needs delay on the path.
# This session adds hold buffers to the closed database as a scripted ECO: the buffers are
# chosen on the extracted parasitics at every corner, placed with every other cell locked, and
# only the nets whose pins changed are routed again. Where the detailed router stops on a pin
# without an access point (DRT-1231), the wires of the nets that it names are destroyed too and it
# runs again. With no hold miss left, the closed database stays as the swaps wrote it.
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
foreach corner {ss ff} {
  read_spef -corner $corner $out/closed.spef
}
set block [ord::get_db_block]

# FLAT REFERENCE OF THE CORE OUTPUTS
# The SDC times the core outputs from the clock pin nearest the mean arrival of clk_core over its
# sinks (at_mean_arrival, 0 ps of hold outside). Here each slice is one clock pin, so that pin is
# one of the top's registers; in the whole design, with every register and macro pin inside the
# slices counted, the mean lies later. Run 14's flat timing at FF took its reference at 318.5 ps
# (mean 318.0 ps over 44,566 sinks, 280.1 ps over the top's 5,502 registers) and missed hold by
# 5.0 ps at 9 tap_data outputs, launched by tap_word registers at 257.7 ps; the top's own sign-off
# passed them against a register of its own. The whole design's mean is estimated here from the
# top's registers and, for each slice, its pin's arrival plus the middle of its view's clock tree
# window, weighted by the slice's sink count from its clock report (run 14 at FF: 323.2 ps for the
# slices' sinks against 323.4 ps flat). The core outputs' hold is repaired against that estimate
# when it lies later than the SDC's reference at either corner (a negative minimum output delay
# moves the hold requirement later); sign-off's SDC is put back before anything is reported.
proc flat_clock_mean {corner} {
  global block_view_slow block_view_fast block_clock_pin slice_sinks
  set property [dict get {ss arrival_max_rise ff arrival_min_rise} $corner]
  set window [view_clock_window [dict get [list ss $block_view_slow ff $block_view_fast] $corner] $block_clock_pin]
  set middle [expr {([lindex $window 0] + [lindex $window 1]) / 2.0}]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock clk_core] {
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      set sum [expr {$sum + $slice_sinks * ($arrival + $middle)}]
      incr count $slice_sinks
    } else {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
set slice_report [file join [file dirname [file dirname $block_view_fast]] closure_clock.clock]
if {[catch {open $slice_report} channel]} {
  error "no slice clock report $slice_report for the flat reference of the core outputs"
}
if {![regexp -line {^sinks (\d+)$} [read $channel] -> slice_sinks]} {
  error "no sink count in $slice_report"
}
close $channel
set core_scan_out {}
for {set bit 0} {$bit < 18} {incr bit} {
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_outputs [get_ports [concat tap_* $core_scan_out]]
# The pin that the SDC's at_mean_arrival chose when the constraints were read.
set chosen [array names ::clock_arrival::chosen clk_core,*]
if {[llength $chosen] != 1} {
  error "the SDC's reference pin of clk_core is not known ([llength $chosen] chosen)"
}
set reference_pin $::clock_arrival::chosen([lindex $chosen 0])
set core_reference [list -clock clk_core -reference_pin $reference_pin]
set flat_gap 0.0
foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
  set mean [flat_clock_mean $corner]
  set reference [get_property $reference_pin $property]
  puts [format "closure hold: clk_core at %s: whole design's mean %.1f ps (estimate), reference %s at %.1f ps" \
    [string toupper $corner] $mean [get_full_name $reference_pin] $reference]
  set flat_gap [expr {max($flat_gap, $mean - $reference)}]
}
# The estimate is not the flat mean: it lay 2.8 ps early on run 20's top, where the flat check then
# missed hold at tap_data[15] by 0.6 ps, and the ECO revision's slice, routed again in full, moved
# the flat mean 2.6 ps later still (-3.1 ps there). The core outputs are therefore held
# closure_hold_core_margin_ps beyond the estimate (5 ps unless a design sets it), on top of the
# repair's own margin.
if {![info exists closure_hold_core_margin_ps]} {
  set closure_hold_core_margin_ps 5.0
}
set core_shift [expr {$flat_gap + $closure_hold_core_margin_ps}]
if {$core_shift > 0} {
  puts [format "closure hold: core outputs' hold repaired %.1f ps after the SDC's reference (%.1f ps of estimate and %.1f ps of margin)" \
    $core_shift $flat_gap $closure_hold_core_margin_ps]
  set_output_delay [expr {-$core_shift}] {*}$core_reference -min $core_outputs
}
proc restore_core_outputs {} {
  global core_reference core_outputs
  set_output_delay 0 {*}$core_reference -min $core_outputs
}

set worst [tcl::mathfunc::min {*}[lmap corner {ss ff} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]
}]]

# SLEW ON EXTRACTED PARASITICS
# A design may set closure_slew_target_ps under the library's data slew limit of 320 ps. A
# standard cell's input pin over the target at the slow corner on the flow's extraction gets its
# net repaired here, with a buffer placed on the route of a long wire, since a threshold swap does
# not shorten a wire. T11g's port net of ctx_in_data[0] ran 125 um from its input buffer at the
# south edge to four registers of u_ctx_in_fifo: placement estimates gave 214 ps at their D pins,
# the extraction after routing 344 ps, the closure's swap of the buffer to SLVT 317 ps, and
# sign-off's own extraction 326.6 ps (limit 320 ps). The repairs ahead of routing, with 20% of
# margin on estimates, never saw it.
# Only those nets are repaired: the SDC limit that selects them holds for every pin, and the
# slices' pins, which have no limit in their views, are left out. A first trial on T11g repaired
# all 28 nets over the target, most of them into slice pins, and the resizer's BUFx2 repeaters on
# ctx_req_wdata[61] of slice 0 cost 120 ps of setup (-107.5 ps at SS). A net whose setup slack is
# under closure_slew_setup_keep_ps is left as it is and listed.
set slew_pins 0
set slew_nets {}
set keep_nets {}
set slew_candidates {}
proc slew_violators {} {
  tee -variable report -quiet {report_check_types -max_slew -violators -scenes ss}
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}
if {[info exists closure_slew_target_ps]} {
  set_max_transition $closure_slew_target_ps [current_design]
  tee -quiet -file $out/closure_hold_slew_start.rpt {report_check_types -max_slew -violators -scenes ss}
  foreach name [slew_violators] {
    set pin [get_pins $name]
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend keep_nets $net_name
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
      # A net held by case analysis (the test_mode port tree) is not timed, and the resizer does
      # not see its slew either.
      lappend keep_nets $net_name
    } elseif {[get_property $pin slack_max] >= $closure_slew_setup_keep_ps && $net_name ni $slew_candidates} {
      lappend slew_candidates $net_name
    }
  }
}

if {$worst >= 0 && ![llength $slew_candidates]} {
  restore_core_outputs
  set worst [tcl::mathfunc::min {*}[lmap corner {ss ff} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]
  }]]
  puts [format "closure hold: no hold miss on the closed database (worst %.1f ps), no buffer added" $worst]
  write_figures $out/closure_hold_summary.rpt [dict create hold_buffers 0 slew_buffers 0 drivers_upsized 0 hold_wns_ps $worst]
  exit
}
puts [format "closure hold: worst hold slack %.1f ps on the closed database" $worst]
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $out/closure_hold_start.rpt

# GUIDES
# The closed database has wires but no guides. Every net is routed globally once, so that the
# detailed router has a guide for each net and the incremental router a routing to update.
remove_fillers
eco_start_state
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -congestion_report_file $out/closure_hold_congestion.rpt
global_route -start_incremental

# DRIVER SIZES
# A slew miss on a long wire is mended first by a stronger driver of the same function in SLVT.
# The net stays one net, so the extracted parasitics of its wire hold for the choice and the new
# slew is known before any routing; only the driver's nets are routed again, to its new pins. On
# run 17's closed top the resizer's 10 repeaters split long port nets into new nets, two of which
# (net7, net8 on ctx_out_data bits) kept 132 shorts on M3 to M5 through every routing round; on
# the same database stronger drivers (BUFx2 to BUFx3 or BUFx4f, INVx1 to INVx2) met the target on
# all 11 nets. A size is kept where every pin of the net, and of the nets into the driver, meets
# the target; otherwise the driver goes back and the net is left for the repeaters below. Nets
# whose setup slack is under closure_slew_setup_keep_ps, and nets held by case analysis, are left
# as they are here too: a trial that also upsized two such drivers and the test_mode port tree
# routed those long nets again and left 111 violations on them.
proc stronger_masters {master_name} {
  if {![regexp {^(.*)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(L|R|SL)$} $master_name -> base whole fraction suffix vt]} {
    return {}
  }
  set drive [expr {$whole + ($fraction eq "" ? 0 : double("0.[string range $fraction 1 end]"))}]
  set candidates {}
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_SL] {
    set name [get_name $cell]
    if {![regexp {^(.*)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_SL$} $name -> other_base other_whole other_fraction]} continue
    if {$other_base ne $base || [get_property $cell dont_use]} continue
    set other [expr {$other_whole + ($other_fraction eq "" ? 0 : double("0.[string range $other_fraction 1 end]"))}]
    if {$other > $drive} {
      lappend candidates [list $other $name]
    }
  }
  return [lmap candidate [lsort -real -index 0 -unique $candidates] {lindex $candidate 1}]
}
proc net_slew_worst {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}
# A net whose driver's own output slew is under a quarter of the slew at its worst load is bound
# by its wire, and a stronger driver hardly changes it: on run 22's closed top, wire1283 (BUFx16f
# in SLVT, 14 ps at its output) reached g_slice[7].u_decoder.word[8]$_DFF_P_/D over 155 um of M3 at
# 350.8 ps, and BUFx24 in SLVT left it there; wire1290, sized from BUFx16f to BUFx24 in SLVT, took
# word[1]/D from 292.4 to 283.7 ps only. Such a net gets repeaters on its wire below.
proc wire_bound {net} {
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return 0
  }
  set driver_slew [get_property $drivers slew_max]
  return [expr {[string is double -strict $driver_slew] && $driver_slew < 0.25 * [net_slew_worst $net]}]
}
set resized_cells {}
set resized_nets {}
foreach net_name $slew_candidates {
  set net [get_nets $net_name]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  if {[wire_bound $net]} {
    puts [format "closure hold: %s is bound by its wire (driver %.1f ps, worst load %.1f ps), no driver size" \
      $net_name [get_property $drivers slew_max] [net_slew_worst $net]]
    continue
  }
  set cell [get_cells -of_objects $drivers]
  set inst [sta::sta_to_db_inst $cell]
  set original [[$inst getMaster] getName]
  set nets [list $net]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set input_net [get_nets -quiet -of_objects $input]
    if {$input_net ne ""} {
      lappend nets $input_net
    }
  }
  set chosen ""
  foreach master [stronger_masters $original] {
    replace_cell $cell $master
    set worst_slew [tcl::mathfunc::max {*}[lmap item $nets {net_slew_worst $item}]]
    if {$worst_slew <= $closure_slew_target_ps} {
      set chosen $master
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $cell $original
    continue
  }
  puts [format "closure hold: %s (%s) takes %s, worst slew %.1f ps on its nets" [get_full_name $cell] $original $chosen $worst_slew]
  lappend resized_cells [$inst getName]
  foreach item $nets {
    lappend resized_nets [[sta::sta_to_db_net $item] getName]
  }
}
puts "closure hold: [llength $resized_cells] drivers upsized for slew"

if {[info exists closure_slew_target_ps]} {
  foreach name [slew_violators] {
    set pin [get_pins $name]
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $closure_slew_setup_keep_ps} {
      puts [format "closure hold: %s over the slew target, setup slack %.1f ps, left as it is" $name $setup]
      lappend keep_nets $net_name
      continue
    }
    incr slew_pins
    if {$net_name ni $slew_nets} {
      lappend slew_nets $net_name
    }
  }
  foreach net_name [lsort -unique $keep_nets] {
    if {$net_name ni $slew_nets} {
      set_dont_touch [get_nets $net_name]
    }
  }
  puts [format "closure hold: %d standard cell pins on %d nets over %.0f ps of slew at SS after the driver sizes" \
    $slew_pins [llength $slew_nets] $closure_slew_target_ps]
}
set worst [tcl::mathfunc::min {*}[lmap corner {ss ff} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]
}]]

# BUFFERS
# Slew buffers first, on the nets over the target; then hold buffers, where hold is missed. The
# hold margin is small, since the parasitics are extracted.
proc new_cells {before} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend cells [$inst getName]
    }
  }
  return $cells
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# REPEATERS ON LONG WIRES
# The resizer's repair_design here has the extraction but no parasitic estimate (EST-0027), and on
# run 22's closed top it found word[8]/D's net over the target and added nothing. Each net over the
# target therefore gets repeaters of closure_slew_repeater by insert_buffer, evenly spaced on the
# line from its driver to the middle of its loads over the target, which the repeater nearest them
# drives. The wire's share of the slew (worst load less the driver's output) falls with the square
# of a segment's length, so a net takes n segments for at most half the target on each.
if {![info exists closure_slew_repeater]} {
  set closure_slew_repeater BUFx8_ASAP7_75t_SL
}
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc insert_slew_repeaters {net_name} {
  global closure_slew_target_ps closure_slew_repeater
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "net $net_name over the slew target has [llength $driver] drivers"
  }
  set driver_slew [get_property $driver slew_max]
  set loads {}
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $closure_slew_target_ps} {
      lappend loads $pin
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {![llength $loads]} {
    return {}
  }
  set segments [expr {max(2, int(ceil(sqrt(($worst - $driver_slew) / (0.5 * $closure_slew_target_ps)))))}]
  lassign [pin_location $driver] x0 y0
  set xs {}
  set ys {}
  foreach pin $loads {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set x1 [expr {[tcl::mathfunc::avg {*}$xs]}]
  set y1 [expr {[tcl::mathfunc::avg {*}$ys]}]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set names {}
  set driven $loads
  for {set k [expr {$segments - 1}]} {$k >= 1} {incr k -1} {
    set x [expr {($x0 + ($x1 - $x0) * $k / double($segments)) / $micron}]
    set y [expr {($y0 + ($y1 - $y0) * $k / double($segments)) / $micron}]
    set name [format "slew_repeater_%d" [incr ::slew_repeater_count]]
    insert_buffer -buffer_cell $closure_slew_repeater -load_pins $driven -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer appends a number to the names that it is given: the repeater is the new driver.
    set new_net [get_nets -of_objects [lindex $driven 0]]
    set repeater [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]
    lappend names [get_full_name $repeater]
    set driven [get_pins -of_objects $repeater -filter "direction == input"]
  }
  puts [format "closure hold: %s (driver %.1f ps, worst load %.1f ps over %.0f um) takes %d repeaters: %s" \
    $net_name $driver_slew $worst [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $micron}] [llength $names] $names]
  return $names
}
proc tcl::mathfunc::avg {args} {
  return [expr {[tcl::mathop::+ {*}$args] / double([llength $args])}]
}
set ::slew_repeater_count 0
set slew_cells {}
if {$slew_pins > 0} {
  foreach net_name $slew_nets {
    insert_slew_repeaters $net_name
  }
  foreach net_name [lsort -unique $keep_nets] {
    if {$net_name ni $slew_nets} {
      unset_dont_touch [get_nets $net_name]
    }
  }
  set slew_cells [new_cells $before]
  foreach name $slew_cells {
    dict set before $name 1
  }
  puts "closure hold: [llength $slew_cells] slew buffers"
}
set hold_cells {}
if {$worst < 0} {
  repair_timing -hold -hold_margin $closure_hold_buffer_margin_ps -setup_margin $closure_hold_buffer_setup_margin_ps
  set hold_cells [new_cells $before]
}
restore_core_outputs
set ::eco_new_cells [concat $slew_cells $hold_cells]
puts "closure hold: [llength $hold_cells] hold buffers"
# T8's hold buffers among the port buffers kept 5 M2 shorts through the routing rounds; they
# move to sparser rows nearby first (eco_spread).
set ::eco_spread_cells $::eco_new_cells
# An upsized driver is wider than the cell it replaces, so it may move as a new cell does, and the
# wires of its nets are routed again to its new pins.
set ::eco_relieved_cells $resized_cells
eco_legalize
set rerouted [eco_changed_nets]
set block [ord::get_db_block]
foreach net_name [lsort -unique $resized_nets] {
  if {$net_name in $rerouted} continue
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $net_name
}
puts "closure hold: [llength $rerouted] nets to route"
global_route -end_incremental -congestion_report_file $out/closure_hold_congestion_incremental.rpt
# A driver swapped in place marks none of its nets for the incremental global route, so the
# detailed router gets no guide for a resized net whose wires were destroyed above; with no new
# cell beside it, it gets no guide at all and stops (DRT-0626). Every net is then routed globally
# again, as between the routing rounds (flow/eco_route.tcl), so that each has a guide.
if {[llength $resized_nets]} {
  global_route -congestion_report_file $out/closure_hold_congestion_resized.rpt
}

# DETAILED ROUTE
set violations [eco_detailed_route $out/closure_hold_route]
if {[check_antennas -report_file $out/closure_hold_antenna.rpt]} {
  error "antenna violations after the hold buffers' route, see $out/closure_hold_antenna.rpt"
}

# FILLERS
filler_placement $filler_cells
check_placement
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
report_timing_summary $out/closure_hold
report_clock_sinks $out/closure_hold
tee -quiet -file $out/closure_hold_slew.rpt {report_check_types -max_slew -max_capacitance -violators}
eco_figures $out/closure_hold_summary.rpt [dict create hold_buffers [llength $hold_cells] drivers_upsized [llength $resized_cells] \
  slew_buffers [llength $slew_cells] router_violations $violations]
save_layout_image $out/closed.png

# GDS
write_stream $out/closed.def $out/closed.gds

# A stage that leaves routing violations has asked for a full route in a session of its own
# (flow/route_full.tcl), which its make recipe runs next and which writes these results again.
if {$violations > 0 && ![file exists $out/closure_hold_route.full_request]} {
  error "$violations routing violations remain and no full route was requested"
}
