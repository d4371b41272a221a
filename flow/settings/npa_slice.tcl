set design npa_slice
set level slice
set sdc_file constraints/npa_slice.sdc
set thread_count 4

# SYNTHESIS
# ABC aims 150 ps inside the clock, which placement loses to wires, uncertainty and derates.
set synth_period_ps 850
set synth_blackboxes {fakeregfile_128x64}
set synth_instances {fakeregfile_128x64 2}
# Flops are LVT. ABC picks among the three Vts, and the placement stage fails above 32% SLVT.
set synth_vts {L R SL}
set flop_vt L
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

# FLOORPLAN
set core_utilization 0.46
set core_aspect 0.5
set core_margin 1.08
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set matrix_macro {u_mat_ram[./]u_macro$}
set taps_macro {u_tap_ram[./]u_macro$}
# Fraction of the core width at which the taps macro's west edge lies.
set taps_macro_position 0.66
set macro_halo 1.0
# Room for about five hold buffers on each macro input, screened from general placement.
set hold_band_width 4.0
set hold_band_density 0.2
set tap_distance 25

# PLACEMENT
set place_density 0.62
set scan_chains {clk_core {0 1}}
set hold_margin_ps 10
set setup_margin_ps 0
set max_utilization 75

# S7 RESERVE
# The S7 registers are timed in the flow with 290 ps of setup uncertainty: the SDC's 30 ps, the
# 250 ps that the clamp needs, and 10 ps for what extraction moves. Slice run 9, built without it,
# kept 200.5 ps there. The ECO stages leave it out, since the clamp spends it.
set reserve_registers {u_datapath.fraction_s7* u_datapath.exponent_s7*}
set reserve_setup_uncertainty_ps 290

# CLOCK TREE
# Insertion and skew inside the slice, its share of the whole design's 595 ps and 100 ps.
# SLVT clock buffers take about 40 ps off the LVT tree's insertion.
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set macro_clock_pins {rclk wclk}
# With the S7 reserve, the tree reached 300.9 ps at SS behind ICGx1 RVT gates (230.3 to 283.1 ps
# without it); the gates take an SLVT cell of twice the drive before the tree is built.
set cts_gate_cell ICGx2_ASAP7_75t_SL
set cts_cluster_size 20
set cts_cluster_diameter 30
set macro_clock_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_tolerance_ps 20
set max_insertion_ps 300
# Hold after the tree is repaired 20 ps beyond zero. Extraction took 7 ps of a 10 ps margin, and timing
# across the hierarchy reads hold inside a slice 4 to 6 ps worse than the slice alone.
set route_hold_margin_ps 20
set max_skew_ps 100

# ROUTING
set route_threads 8
set route_layer_adjustment 0.25
# One filler of each width for each Vt, since the filler placer matches the implant of the rows.
set filler_cells {
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
}
