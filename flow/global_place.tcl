source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/scan_chains.tcl
read_db $out/floorplan.odb
read_constraints $sdc_file
apply_reserve
# Scan enable stays free in the flow, so shift paths are timed and get hold repair as well.
unset_case_analysis [get_ports scan_en]
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# PLACEMENT WITHOUT PINS
global_placement -skip_io -density $place_density

# PINS AGAINST THE PLACED CELLS
# The top's pins stay where the floorplan's ordered groups put them.
if {$level eq "slice"} {
  source flow/pins_slice.tcl
}

# BROADCAST DRIVERS
# flow/broadcast.tcl: registers that reach many slices go to the centre of their slice pins,
# held there through the timing-driven placement, which buffers their nets from that place.
set broadcast_cells {}
if {$level eq "top"} {
  source flow/broadcast.tcl
  set broadcast_cells [place_broadcast_drivers $broadcast_min_blocks $out/broadcast_drivers.rpt]
  if {![llength $broadcast_cells]} {
    error "no broadcast driver found"
  }
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density
if {[llength $broadcast_cells]} {
  release_broadcast_drivers $broadcast_cells
}

# SCAN CHAINS
stitch_scan_chains $scan_chains
# Slice k's chains leave on scan_out bits 2k and 2k+1.
if {$level eq "top"} {
  foreach slice [find_blocks $slice_pattern] {
    regexp {([0-9]+)\D*$} [$slice getName] -> index
    foreach chain {0 1} {
      add_lockup_latch $slice "scan_out\[$chain\]" "scan_out\[[expr {2 * $index + $chain}]\]" clk_core
    }
  }
}
write_scan_chains $out/scan_chains.rpt $scan_chains
check_constrained
global_connect
check_supplies 0

write_db $out/global_place.odb
estimate_parasitics -placement
report_timing_summary $out/global_place
