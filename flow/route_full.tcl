# FULL ROUTE IN A SESSION OF ITS OWN
# The last resort of the routing rounds of flow/eco_route.tcl. The detailed router, called again
# in the session of a stage, keeps its view of the design from its first call there: run 18's ECO
# slice ended a full route in the ECO stage's session with the 98 violation boxes of its first
# round, box for box, and the same full route of the same database in a session of its own routed
# clean in 2,689 s (runs/run18.rst). So where the rounds leave violations, the stage writes its
# database as it is, with ${ROUTE_PREFIX}.full_request beside it, and this session destroys every
# signal wire of that database, routes every net globally and in detail, and writes the stage's
# database, netlist, DEF, parasitics, reports and GDS again under the same names. Where the only
# violations are nets without a wire, a session of its own first tries to route just those (OPEN
# NETS ONLY, below).
#
# ROUTE_PREFIX names the stage's routing reports (eco_route, closure_clock_route,
# closure_hold_route), ROUTE_NAME the database it wrote (final or closed), ROUTE_REPORT the prefix
# of its timing reports, ROUTE_GDS=1 a stage that writes a GDS, and ROUTE_THREADS, where set, the
# stage's thread count. Without a request the session changes nothing.
source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/stream.tcl
source flow/eco_route.tcl
foreach name {ROUTE_PREFIX ROUTE_NAME ROUTE_REPORT ROUTE_GDS} {
  if {![info exists ::env($name)]} {
    error "route_full.tcl: $name is not set"
  }
}
set prefix $out/$::env(ROUTE_PREFIX)
set name $::env(ROUTE_NAME)
set request $prefix.full_request
if {![file exists $request]} {
  puts "route full: the stage left no routing violation, $name.odb is kept as it is"
  exit 0
}
set handle [open $request]
set lines [split [string trim [read $handle]] \n]
close $handle
set requested [string trim [lindex $lines 0]]
if {![string is integer -strict $requested] || $requested <= 0} {
  error "route full: $request holds '$requested', not a violation count"
}
set requested_open 0
if {[llength $lines] > 1 && ![regexp {^open ([0-9]+)$} [string trim [lindex $lines 1]] -> requested_open]} {
  error "route full: $request holds '[lindex $lines 1]' on its second line, not a count of open nets"
}

# OPEN NETS ONLY
# Where every violation that the stage counted is a net without a wire, a session of its own
# routes those nets first with every other wire kept (ROUTE_OPEN=1): all nets are routed
# globally, so that each has a guide, and the detailed router routes only the nets that have no
# wire. Run 20's hold stage on the top left one such net (_00068_) and no other violation, and a
# full route of the top takes over an hour. That session writes the stage's results only when it
# ends clean; otherwise this session goes on to the full route.
set open_only [expr {[info exists ::env(ROUTE_OPEN)] && $::env(ROUTE_OPEN)}]
if {!$open_only && $requested_open == $requested} {
  puts "route full: the stage's $requested violations are nets without a wire; they are routed first with every other wire kept"
  if {![catch {exec env ROUTE_OPEN=1 openroad -no_init -exit flow/route_full.tcl > ${prefix}_open.log 2>@1}]} {
    puts "route full: the open nets are routed, see ${prefix}_open.log"
    exit 0
  }
  puts "route full: the open nets' route left violations (${prefix}_open.log); every net is routed again"
}
# The thread count is pinned, so that the route repeats: the stage's own (ECO_THREADS for the ECO
# stages) or the settings' route_threads.
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $route_threads}]
read_db $out/$name.odb
set ::clock_tree_built 1
read_constraints $sdc_file
source flow/scan_enable.tcl
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# ROUTE
# The detailed router routes only nets that have a guide, so every net is routed globally once
# its wires are gone (run 17's full routes after an incremental global route read 12,640 guides
# on the ECO slice and routed 9.7 mm of its 232 mm). In the open nets' session no wire is
# destroyed.
set rerouted {}
set count 0
set report_prefix [expr {$open_only ? "${prefix}_open_route" : "${prefix}_full"}]
if {$open_only} {
  set rerouted [unrouted_nets]
  set count [llength $rerouted]
  puts "route full: $count nets without a wire to route: [lrange $rerouted 0 9]"
} else {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend rerouted [$net getName]
    incr count
  }
  puts "route full: $requested violations left by the stage, wires of all $count routed signal nets destroyed"
}
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -congestion_report_file ${report_prefix}_congestion.rpt
set eco_route_iterations [expr {$open_only ? 8 : 64}]
set violations [eco_detailed_route_once $report_prefix]
set open_nets [unrouted_nets]
if {[llength $open_nets]} {
  puts "route full: [llength $open_nets] signal nets left without a wire: [lrange $open_nets 0 9]"
  incr violations [llength $open_nets]
}
# The open nets' session leaves the stage's results as they are unless it ends clean.
if {$open_only && $violations > 0} {
  error "route full: $violations violations after routing the open nets, see $report_prefix.drc.rpt"
}
if {[check_antennas -report_file ${report_prefix}_antenna.rpt]} {
  error "antenna violations after the route, see ${report_prefix}_antenna.rpt"
}
check_placement

# DATABASE, NETLIST AND DEF
# All three are written before extraction, which drops the router's patches.
write_db $out/$name.odb
write_def $out/$name.def
write_verilog $out/$name.v

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$name.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/$name.spef
}
set report $out/$::env(ROUTE_REPORT)
report_timing_summary $report
report_clock_sinks $report
tee -quiet -file ${report}_slew.rpt {report_check_types -max_slew -max_capacitance -violators}
write_figures ${report_prefix}_summary.rpt [dict create stage_violations $requested nets_rerouted $count \
  router_violations $violations]
save_layout_image $out/$name.png
if {$::env(ROUTE_GDS)} {
  write_stream $out/$name.def $out/$name.gds
}
if {$violations > 0} {
  error "$violations routing violations remain after the full route, see ${report_prefix}.drc.rpt"
}
file rename -force $request $prefix.full_done
puts "route full: $count nets routed, 0 violations"
