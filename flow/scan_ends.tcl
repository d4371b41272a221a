# SCAN CHAIN ENDS
# No scan chain may end on a synchronizer's first stage (the first_stage register of
# rtl/npa_sync.sv): its output would then reach a scan_out port as well as the second stage, and
# sign-off's crossings check wants it to feed the second stage alone. Inside a chain the stage
# feeds only the next flop's SI, which shift mode alone uses. The chains are stitched by place
# after global placement (flow/scan_chains.tcl), which may end one on such a stage: run 19's top
# ended scan_out[18] on u_ctx_in_fifo.g_sync[0].u_sync_read.first_stage. On the closed database,
# the last flop of such a chain that is no first stage moves to the chain's end, the three nets
# whose scan pins change are routed again, and the database, netlist, DEF, parasitics, chain
# report and GDS are written again. The hold stage (flow/closure_hold.tcl) then times the new
# links on the new parasitics. With no such chain end the closed database stays as it is.
source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/stream.tcl
source flow/scan_chains.tcl
source flow/eco_route.tcl
set barred_patterns {*.first_stage*}
proc barred {inst} {
  foreach pattern $::barred_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

read_db $out/closed.odb
set block [ord::get_db_block]
file delete $out/scan_ends_route.full_request $out/scan_ends_route.full_done

# PORT NET NAMES
# A port's net carries the port's name. A net that keeps a port's name once the port has left it
# (the port's buffer output after a chain end moves) reads in the written netlist as a second
# driver of the port: run 19's first top with this stage failed sign-off's structure check on
# scan_out[18] ("drivers that can fight"). Such a net takes a name of its own.
proc free_port_name {net} {
  set block [ord::get_db_block]
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq $net} {
    return ""
  }
  set new_name "scan_ends_[string map {[ _ ] {}} $name]"
  if {[$block findNet $new_name] ne "NULL" || ![$net rename $new_name]} {
    error "scan ends: net $name cannot take the name $new_name"
  }
  puts "scan ends: net $name, which no longer carries port $name, is named $new_name"
  return $new_name
}
set renamed {}
foreach net [$block getNets] {
  set new_name [free_port_name $net]
  if {$new_name ne ""} {
    lappend renamed $new_name
  }
}

# CHAINS
# A chain ... P, A, S1 ... Sn with every S barred becomes ... P, S1 ... Sn, A: S1's SI takes the
# net that reached A's SI, the port takes the net that reached S1's SI from A, and A's SI takes
# the net that reached the port from Sn. The repair buffers on each net stay where they are.
set moves {}
foreach chain [concat {*}[dict values $scan_chains]] {
  set flops [trace_scan_chain $chain]
  if {![llength $flops] || ![barred [lindex $flops end]]} continue
  set index [expr {[llength $flops] - 1}]
  while {$index >= 0 && [barred [lindex $flops $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan chain $chain holds only synchronizer first stages"
  }
  lappend moves [list $chain [lindex $flops $index] [lindex $flops [expr {$index + 1}]] [lindex $flops end]]
}
if {![llength $moves] && ![llength $renamed]} {
  puts "scan ends: no chain ends on a synchronizer's first stage, closed.odb is kept as it is"
  exit 0
}

# GUIDES
# As in the hold stage: every net is routed globally once for the guides, and the incremental
# router, started before the pins change, routes the changed nets again.
set ::clock_tree_built 1
read_constraints $sdc_file
source flow/scan_enable.tcl
set_wire_estimates
set_dont_use $dont_use_cells
set_thread_count $route_threads
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
eco_start_state
set rerouted {}
set violations 0
if {[llength $moves]} {
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -congestion_report_file $out/scan_ends_congestion.rpt
global_route -start_incremental

# NEW CHAIN ENDS
set changed_nets {}
foreach move $moves {
  lassign $move chain moved first_barred last
  set port [$block findBTerm "scan_out\[$chain\]"]
  set into_moved [[$moved findITerm SI] getNet]
  set into_barred [[$first_barred findITerm SI] getNet]
  set into_port [$port getNet]
  if {$into_moved eq "NULL" || $into_barred eq "NULL" || $into_port eq "NULL"} {
    error "scan chain $chain: an SI pin or scan_out\[$chain\] has no net"
  }
  [$moved findITerm SI] disconnect
  [$first_barred findITerm SI] disconnect
  $port disconnect
  free_port_name $into_port
  [$first_barred findITerm SI] connect $into_moved
  $port connect $into_barred
  [$moved findITerm SI] connect $into_port
  foreach net [list $into_moved $into_barred $into_port] {
    lappend changed_nets [$net getName]
  }
  puts "scan ends: chain $chain ended on [$last getName], [$moved getName] moves to its end"
}
foreach chain [concat {*}[dict values $scan_chains]] {
  trace_scan_chain $chain
}

# ROUTE
set rerouted [lsort -unique $changed_nets]
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "scan ends: [llength $rerouted] nets to route: $rerouted"
global_route -end_incremental -congestion_report_file $out/scan_ends_congestion_incremental.rpt
set violations [eco_detailed_route $out/scan_ends_route]
if {[check_antennas -report_file $out/scan_ends_antenna.rpt]} {
  error "antenna violations after the scan ends' route, see $out/scan_ends_antenna.rpt"
}
check_placement
}

# DATABASE, NETLIST, DEF AND CHAINS
# All three are written before extraction, which drops the router's patches.
write_db $out/closed.odb
write_def $out/closed.def
write_verilog $out/closed.v
write_scan_chains $out/scan_chains.rpt $scan_chains

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/closed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/closed.spef
}
report_timing_summary $out/scan_ends
foreach move $moves {
  lassign $move chain moved first_barred last
  foreach cell [sta_cells [list [$first_barred getName] [$moved getName]]] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
    puts [format "scan ends: %s hold %.1f ps at FF, setup %.1f ps at SS (before the hold stage)" \
      [get_full_name $pin] [get_property $pin slack_min] [get_property $pin slack_max]]
  }
}
eco_figures $out/scan_ends_summary.rpt [dict create chains_changed [llength $moves] router_violations $violations]

# GDS
write_stream $out/closed.def $out/closed.gds

# A stage that leaves routing violations has asked for a full route in a session of its own
# (flow/route_full.tcl), which its make recipe runs next and which writes these results again.
if {$violations > 0 && ![file exists $out/scan_ends_route.full_request]} {
  error "$violations routing violations remain and no full route was requested"
}
