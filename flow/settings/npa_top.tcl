set design npa_top
set level top
set sdc_file constraints/npa_top.sdc
set thread_count 4

# SYNTHESIS
# ABC aims 150 ps inside the clock, which placement loses to wires, uncertainty and derates.
set synth_period_ps 850
set synth_blackboxes {npa_slice}
set synth_instances {npa_slice 8}
set blackbox_parameters {UPDATE_INTERVAL}
set synth_vts {L R SL}
set flop_vt L
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

# SLICE VIEWS
set extra_lefs {build/slice/views/npa_slice.lef}
set extra_libs {ss build/slice/views/npa_slice_slow.lib ff build/slice/views/npa_slice_fast.lib}

# FLOORPLAN
set core_aspect [expr {2.0 / 3.0}]
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set slice_pattern {u_slice_[0-7]$|g_slice\\?\[[0-7]\\?\]\.u_slice$}
set slice_channel 6.0
set tap_distance 25

# PLACEMENT
set place_density 0.55
set scan_chains {clk_core {16 17} clk_fab {18 19}}
set hold_margin_ps 10
set setup_margin_ps 0
set max_utilization 75
