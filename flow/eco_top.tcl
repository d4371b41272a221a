source flow/platform.tcl
set design $::env(DESIGN)
set out $::env(BUILD_DIR)
source flow/settings/$design.tcl
set_thread_count $::env(ECO_THREADS)

# SLICE VIEWS
# The ECO slice takes the place of the base slice's views and layout. Its own sign-off holds its
# pins and outline frozen, so the top keeps the slice master that its database holds, once the
# two abstracts are seen to agree.
set slice_views $::env(ECO_SLICE)/views
set extra_lefs [list $slice_views/npa_slice.lef]
set extra_libs [list ss $slice_views/npa_slice_slow.lib ff $slice_views/npa_slice_fast.lib]
set extra_gds [list $::env(ECO_SLICE)/closed.gds]
set block_view_slow $slice_views/npa_slice_slow.lib
set block_view_fast $slice_views/npa_slice_fast.lib

proc abstract_text {file} {
  set handle [open $file]
  set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*#}]
  close $handle
  return $lines
}
if {[abstract_text $::env(ECO_BASE_LEF)] ne [abstract_text [lindex $extra_lefs 0]]} {
  error "the ECO slice's abstract differs from the base slice's, so the top needs a new floorplan"
}

# CORNERS
# The same libraries as in flow/load.tcl, with the ECO slice's views in place of the base ones.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [cell_libs [string toupper $corner] {L R SL}] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $macro_lib
}
foreach {corner lib} $extra_libs {
  read_liberty -corner $corner $lib
}

source flow/checks.tcl
source flow/reports.tcl
source flow/stream.tcl
source flow/scan_chains.tcl
source flow/eco_route.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $sdc_file
source flow/scan_enable.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
eco_start_state

# PARASITICS
# The top's own wires are those of the base layout, so its extraction still holds.
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_timing_summary $out/eco_start

# FLAG PATHS
# The flag leaves each slice on spare_out[0], which the base views left without a timing arc.
# Only these paths are new to the top, so only their misses are mended here.
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set flag_pins [lmap slice [find_blocks $slice_pattern] {iterm_name [$slice findITerm spare_out\[0\]]}]
proc flag_slack {pins delay scene} {
  set worst inf
  foreach pin $pins {
    foreach path [find_timing_paths -from [get_pins $pin] -path_delay $delay -scenes $scene -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set setup [flag_slack $flag_pins max ss]
set hold [flag_slack $flag_pins min ff]
puts [format "eco: flag paths setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
if {$setup == inf} {
  error "no timed path leaves spare_out\[0\] of a slice"
}
if {$setup < 0} {
  error "the flag paths miss setup by [format %.1f [expr {-$setup}]] ps, which a buffer cannot mend"
}

# HOLD ON THE FLAG PATHS
# A short flag path gets buffers in front of its endpoint, one at a time and at most four, until
# it meets hold with the margin of the route stage. The platform bars its delay cells.
set ::eco_new_cells {}
set rerouted {}
set violations 0
file delete $out/eco_route.full_request $out/eco_route.full_done
if {$hold < $route_hold_margin_ps} {
  set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
  global_route -congestion_report_file $out/eco_congestion.rpt
  global_route -start_incremental
  estimate_parasitics -global_routing
  set micron [$block getDbUnitsPerMicron]
  foreach pin $flag_pins {
    for {set count 0} {$count < 4} {incr count} {
      set path [lindex [find_timing_paths -from [get_pins $pin] -path_delay min -scenes ff -group_path_count 1] 0]
      if {$path eq "" || [get_property $path slack] >= $route_hold_margin_ps} break
      set endpoint [get_full_name [get_property $path endpoint]]
      if {[get_property [get_pins $endpoint] slack_max] < 50} break
      set box [[$block findITerm $endpoint] getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $endpoint] -location $location \
        -buffer_name eco_hold -net_name eco_hold_net
      estimate_parasitics -global_routing
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![is_filler $inst]} {
      lappend ::eco_new_cells [$inst getName]
    }
  }
  puts "eco: [llength $::eco_new_cells] hold buffers on the flag paths"
  eco_legalize
  set rerouted [eco_changed_nets]
  global_route -end_incremental -congestion_report_file $out/eco_congestion_incremental.rpt
  set violations [eco_detailed_route $out/eco_route]
  if {[check_antennas -report_file $out/eco_antenna.rpt]} {
    error "antenna violations after the ECO route, see $out/eco_antenna.rpt"
  }
  filler_placement -prefix ECO_FILLER_ $filler_cells
  check_placement
}
global_connect
check_supplies

# DATABASE, NETLIST AND DEF
write_db $out/closed.odb
write_def $out/closed.def
write_verilog $out/closed.v
write_scan_chains $out/scan_chains.rpt $scan_chains

# EXTRACTION AND TIMING
if {[llength $rerouted]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/closed.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $out/closed.spef
  }
} else {
  file copy -force $::env(ECO_SPEF) $out/closed.spef
}
report_timing_summary $out/closed
report_clock_sinks $out/closed
puts [format "eco: flag paths setup %.1f ps at SS, hold %.1f ps at FF" [flag_slack $flag_pins max ss] \
  [flag_slack $flag_pins min ff]]
eco_figures $out/eco_summary.rpt [dict create router_violations $violations]

# GDS
write_stream $out/closed.def $out/closed.gds

# A stage that leaves routing violations has asked for a full route in a session of its own
# (flow/route_full.tcl), which its make recipe runs next and which writes these results again.
if {$violations > 0 && ![file exists $out/eco_route.full_request]} {
  error "$violations routing violations remain and no full route was requested"
}
