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
# A session loads the views of its own corners only (flow/load.tcl). Release 1.0 named no typical
# view, so the top's typical Liberty timed no arc into a slice (962 arcs against 990: the setup and
# hold arcs of scan_in[0] to scan_in[15]); with it, 990 on T13's top.
set extra_libs {ss build/slice/views/npa_slice_slow.lib tt build/slice/views/npa_slice_typical.lib ff build/slice/views/npa_slice_fast.lib}
set extra_gds {build/slice/closed.gds}

# FLOORPLAN
set core_aspect [expr {2.0 / 3.0}]
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set slice_pattern {u_slice_[0-7]$|g_slice\\?\[[0-7]\\?\]\.u_slice$}
set slice_channel 6.0
set tap_distance 25
# Port nets that cross the die get buffer trees at the floorplan (flow/port_trees.tcl): port,
# branch, buffer. Their loads must be placed by then, which holds for the slice pins. test_mode
# is held by case analysis in both modes, so the resizer never sees its slew. Its eight slice
# pins, on the spine edges of two columns 193 um apart, take branch 2: a buffer between each two
# slices of a column, one in the spine's middle for each half of the die, and the root at the
# centre, fed by a chain from the port. No tree net reaches farther than port_tree_span from its
# driver. With BUFx4 the longest stage nets (96 um across the spine) read 161 ps of slew at SS on
# placement estimates, driver-bound, and with BUFx8 109 ps.
set port_trees {
  test_mode 2 BUFx8_ASAP7_75t_R
}
set port_tree_span 100

# PLACEMENT
set place_density 0.55
# Registers that reach this many slices or more go to the centre of their slice pins
# (flow/broadcast.tcl).
set broadcast_min_blocks 4
# Run T4 left net5839, a BUFx10 that the repair at placement put in front of 84 decoder loads,
# at 340 ps of slew at FF after routing (limit 320 ps), while global-route parasitics had it
# inside. The electrical repairs at placement and on global routes keep 20% of slew margin.
set repair_design_options {-slew_margin 20}
set scan_chains {clk_core {16 17} clk_fab {18 19}}
set hold_margin_ps 10
set setup_margin_ps 0
set max_utilization 75

# CLOCK TREE
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_cluster_size 20
set cts_cluster_diameter 30
set macro_clock_pins {}
# Each slice's clock pin gets a repeater chain from the port, with a repeater about every 110 um,
# and its insertion window is centred on the top's registers. Early leaves of the top's tree are
# trimmed first, so that its registers fit inside the slices' window.
set block_clock_pin clk_core
set block_clock_buffer BUFx16f_ASAP7_75t_SL
set block_clock_spacing 110.0
set block_trim_buffer BUFx2_ASAP7_75t_SL
set block_split_buffer BUFx4_ASAP7_75t_SL
# A split of more registers than this takes the leaf buffer of the tree (flow/block_clock.tcl).
set block_split_large_count 8
set block_split_large_buffer BUFx8_ASAP7_75t_SL
set block_trim_tolerance_ps 25
# T10's broadcast registers in the middle of the spine widened the registers' first window from
# 60 to 87 ps, and four rounds of trim left 46 ps of it (T9: 31 ps), so the trim takes six.
set block_trim_rounds 6
# On the trial global route, a leaf later than 95% of the registers by more than half the
# tolerance loses its nearest trim buffer before the registers are balanced (T10d: 118 registers
# 20 ps behind the rest, each behind three trim buffers from the clock tree stage).
set block_untrim_quantile 0.95
# The register shift on the trial global route keeps the SS insertion 20 ps under the limit, for
# what detailed routing and the closure move (T9: 559.8 ps at sign-off).
set block_insertion_reserve_ps 20
set block_view_slow build/slice/views/npa_slice_slow.lib
set block_view_fast build/slice/views/npa_slice_fast.lib
set block_clock_tolerance_ps 5
set block_route_rounds 3
set max_insertion_ps 595
set max_skew_ps 100
# Run T4 lost 57 ps of hold at FF from the global route (+20.0 ps) to the routed database
# (-37.4 ps), on the configuration registers of slice 7, while its clock tree was balanced on
# placement estimates only. The tree is now balanced again on a trial global route, and the
# repair on global routes keeps 40 ps, about two thirds of that move. Run T8, with the tree
# balanced again on the trial global route, still went from +40.0 ps on global routes to -23.7 ps
# after routing at FF into slice 7's configuration pins, and the closure's swaps left -6.6 ps, so
# the margin is 55 ps.
set route_hold_margin_ps 55
# Every scan shift link of the top (5,957, Q to SI) comes out of the clock tree with 0 to 30 ps of
# hold at FF on global routes, so the margin takes about 27,000 hold buffers (T9 had 27,758 after
# its clock tree stage). The resizer's default cap of 20% of the instances stopped T10a and T10b
# at about 8,400 (RSZ-0060), so the top's repair on global routes may add as many as it needs.
set route_hold_options {-max_buffer_percent 100}
set route_hold_before_global_route 1
# After routing, cells of short paths move to RVT where 30 ps of setup slack stays.
set closure_hold_rounds 3
# Run 18's sign-off timed u_ctx_engine.words[20] into slice 3's ctx_req_wdata[20] at -3.0 ps at
# SS, where the flow's closure had left it inside its 5 ps margin: the path ends in a 32 fF net
# into a slice pin, whose slew and setup arc sign-off's own extraction reads worse. The top's
# closure keeps 15 ps, and leaves the hold buffers to their own threshold.
set closure_setup_margin_ps 15
set closure_keep_hold_buffers 1
set closure_hold_setup_margin_ps 30
# Hold misses that the swaps leave get buffers on the routed database (flow/closure_hold.tcl),
# chosen on extracted parasitics: 5 ps of hold margin, and 10 ps of setup slack kept.
set closure_hold_buffer_margin_ps 5
set closure_hold_buffer_setup_margin_ps 10
# Data slew on the routed database is repaired to 10% under the library's 320 ps at SS
# (flow/closure_hold.tcl): sign-off's extraction read T11g's worst data pin 2.9% above the flow's.
set closure_slew_target_ps 288
set closure_slew_setup_keep_ps 100

# ROUTING
# Buffer removal during the repair on global routes leaves a negative edge usage in the
# incremental router (GRT-0228) where a clock net carries a non-default rule, so the top's
# repair only adds and resizes.
set route_repair_options {-skip_buffer_removal}
# The electrical repair on global routes reads 1.35 times the platform's layer capacitance, the
# ratio of the flow's extraction to the estimate on run 17's long nets (flow/route.tcl).
set route_slew_cap_scale 1.35
set route_threads 8
set route_layer_adjustment 0.25
set filler_cells {
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
}
