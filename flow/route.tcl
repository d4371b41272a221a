source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file
apply_reserve
source flow/scan_enable.tcl
set_wire_estimates
set_dont_use $dont_use_cells
set_thread_count $route_threads
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# HOLD ON PLACEMENT ESTIMATES
# A top repairs hold on placement estimates once more before the global route: the balance on
# global routes in the clock tree stage moves the registers, and on global routes the resizer
# took 30 minutes for T11f's 4,412 endpoints short of the margin (6,652 buffers), against about
# 5 minutes here in T11g (7,108 buffers), which left 196 for the repair on global routes.
if {[info exists route_hold_before_global_route] && $route_hold_before_global_route} {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $route_hold_margin_ps {*}$route_hold_options
  detailed_placement
  check_placement
  report_timing_summary $out/pre_route_hold
}

# GLOBAL ROUTE
# Without -allow_congestion the router stops with an error on any overflow left after its
# extra iterations, so detailed routing never starts on a congested guide.
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
pin_access
global_route -congestion_report_file $out/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary $out/global_route

# REPAIR WITH ROUTED PARASITICS
# Legalizing the hold buffers and rerouting their nets moves the macro input paths by up to
# 20 ps, so the repair runs a second round on the new routes.
# A design may set route_slew_cap_scale: the electrical repair then reads each routing layer's
# capacitance that many times the platform's, and the timing repairs read the platform's again.
# On run 17's routed top the flow's extraction gave long nets 1.35 times the wire capacitance of
# the global-route estimate (19.1 against 14.0 fF over 72 um, 29.2 against 21.6 fF over 138 um),
# and the slew at their far ends 1.4 to 1.7 times the estimate (ctx_out_data[3] 359 against
# 210 ps): nets that the repair had left inside 80% of the 320 ps limit came out over the limit
# and needed repeaters on the routed database, whose routing failed.
proc set_layer_capacitance_scale {scale} {
  global platform_dir
  set handle [open $platform_dir/setRC.tcl]
  set text [read $handle]
  close $handle
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      incr count
    }
  }
  if {!$count} {
    error "no layer capacitance read from $platform_dir/setRC.tcl"
  }
}
proc repair_round {name} {
  global setup_margin_ps route_hold_margin_ps route_repair_options repair_design_options route_hold_options out
  global route_slew_cap_scale
  global_route -start_incremental
  if {[info exists route_slew_cap_scale]} {
    set_layer_capacitance_scale $route_slew_cap_scale
    estimate_parasitics -global_routing
  }
  repair_design {*}$repair_design_options
  if {[info exists route_slew_cap_scale]} {
    set_wire_estimates
    estimate_parasitics -global_routing
  }
  repair_timing -setup -setup_margin $setup_margin_ps {*}$route_repair_options
  repair_timing -hold -hold_margin $route_hold_margin_ps {*}$route_hold_options
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $out/route_congestion_$name.rpt
  estimate_parasitics -global_routing
  report_timing_summary $out/global_route_$name
}
if {![info exists route_repair_options]} {
  set route_repair_options {}
}
if {![info exists repair_design_options]} {
  set repair_design_options {}
}
if {![info exists route_hold_options]} {
  set route_hold_options {}
}
repair_round repair
repair_round second_repair

# ANTENNAS
if {[check_antennas -report_file $out/antenna_global.rpt]} {
  repair_antennas -jumper_only -iterations 5
  check_placement
}

# DETAILED ROUTE
tee -variable route_messages [list detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
  -verbose 1]
set violations [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $route_messages] end]
if {$violations eq ""} {
  error "the detailed router reported no violation count"
}
if {[check_antennas -report_file $out/antenna.rpt]} {
  error "antenna violations remain after detailed routing, see $out/antenna.rpt"
}

# FILLERS
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
set area [area_figures]
filler_placement $filler_cells
check_placement
global_connect
check_supplies
set power_grid passed

# DATABASE AND DEF
# Both are written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/final.spef
}
report_timing_summary $out/route
report_clock_sinks $out/route
report_checks -path_delay max -scenes ff -group_path_count 5 -digits 1 > $out/route.setup_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1 > $out/route.hold_ss.rpt
set summary [dict create \
  router_violations $violations \
  power_grid $power_grid \
  setup_wns_ff_ps [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] max]] \
  hold_wns_ss_ps [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]] \
  hold_tns_ff_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ff] min]]]
set wire_length [lindex [regexp -all -inline {Total wire length = ([0-9.]+)} $route_messages] end]
dict set summary wire_length_um $wire_length
write_figures $out/route_summary.rpt [dict merge $summary $area]
tee -quiet -file $out/route_wire_length.rpt [list report_wire_length -summary -detailed_route]
save_layout_image $out/final.png

# GDS
# The register file has no layout of its own, so its cell may stay empty in the stream. A top
# merges the routed layout of each block whose abstract it placed.
foreach name {extra_lefs extra_gds} {
  if {![info exists $name]} {
    set $name {}
  }
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $out/klayout.lyt \
  --lef-files $tech_lef {*}$cell_lefs $macro_lef {*}$extra_lefs --reference-dir $out
set gds_files [lmap vt {L R SL} {expr {"$platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds"}}]
lappend gds_files {*}$extra_gds
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
if {[catch {exec klayout -zz -rd design_name=$design -rd in_def=$out/final.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $out/gds.log 2>@1} message]} {
  error "GDS stream failed, see $out/gds.log: $message"
}
if {[regexp {\[ERROR\]} [exec cat $out/gds.log]]} {
  error "GDS stream reported errors, see $out/gds.log"
}

if {$violations > 0} {
  error "$violations routing violations remain, see $out/route_drc.rpt"
}
