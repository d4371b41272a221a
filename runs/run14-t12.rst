==================================================================
Run 14 and T12: both levels from one make signoff, and the ECO slice
==================================================================

Run 14 is ``make signoff RECORD=--record`` from an empty build folder, slice and top in one make run. It was
started at commit f0b7be3. Two commits landed while it ran, and the worktree moved to each before the first stage
that reads a changed script:

* 6c0b031 (split trim buffers, closure_hold's slew repair), before the top's floorplan stage. Of the stages
  already done, only the top's synthesis has ``flow/settings/npa_top.tcl`` among its stamp's inputs, and it reads
  no setting that the commit changes.
* 76b9dfd (closure_hold's slew repair limited to nets into standard cells, the ECO fixes), during the top's
  route stage, which had read ``flow/settings/npa_top.tcl`` before the change; the commit only adds
  ``closure_slew_setup_keep_ps``, which no stage before closure_hold reads.

Every stage therefore ran on the scripts of 76b9dfd, and the stamps differ from those of a run at 76b9dfd only in
the content of the settings file. The top's clock tree database equals, byte for byte, that of T12's trial
(below), and the top's placement that of runs 12 and 13.

Run 14, slice
=============

Stage times (``build/slice/runs.log``), 15 cores, route on 8 threads, other runs beside it::

    synth 79 s, floorplan 31 s, global_place 164 s, place 84 s, cts 159 s, route 2116 s,
    closure 155 s, closure_clock 778 s, abstract 123 + 112 + 116 s

Sign-off (``signoff run signoff/npa_slice.toml -j 6 --record``)::

    setup_slack_ns=0.010322 hold_slack_ns=0.010803 power_mw=23.938
    SIGNOFF PASS npa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Runs 11, 12 and 13 again, to the last digit.

T12: the two slew misses of T11g
================================

Clock slew at TT
----------------

T11g's sign-off read 62.7 ps of clock slew at TT at seven ``u_ctx_engine.words`` clock pins (limit 60 ps). A
probe of T11g's closed database traced them to ``clkbuf_trim_325``, a split buffer of the register tree's trim
(``flow/block_clock.tcl``): a BUFx4 placed at the first of its 16 registers, which the broadcast placement had
spread over 25 um of the spine. The flow's extraction gave 58.8 ps at the buffer's output and up to 70.0 ps at
the far sinks at SS. Of T11g's 354 BUFx4 split buffers, three more with 19 or 20 registers reached 56 to 58 ps;
the tree builder's own leaves for up to 20 sinks are BUFx8. Commit 6c0b031 places a split buffer at the centre
of its registers and gives a split of more than 8 registers the leaf buffer BUFx8. On T10d's placement the clock
tree stage then needed 866 trim buffers instead of 1,017, and the register window on the trial global route
narrowed from 55 to 38 ps (``route balance`` lines of ``cts.log``)::

    T11f: clock: 5510 sinks, insertion 473.1 to 552.6 ps and skew 79.5 ps at SS, skew 67.5 ps at FF
    T12:  clock: 5510 sinks, insertion 473.3 to 547.7 ps and skew 74.4 ps at SS, skew 70.5 ps at FF

Data slew at SS
---------------

The four D pins of ``u_ctx_in_fifo.g_entry[0..3].stored[0]`` hang on the port net of ``ctx_in_data[0]``, whose
input buffer stands at the south edge, 125 um from the FIFO in the spine. Placement estimates gave 214 ps at the
pins, the extraction after routing 344 ps, the closure's swap of the buffer to SLVT 317 ps, and sign-off's
extraction 326.6 ps (limit 320 ps): the repairs ahead of routing, with 20% of slew margin on estimates, never saw
it, and a threshold swap does not shorten a wire. Commit 6c0b031 lets ``flow/closure_hold.tcl`` repair the nets
over a target under the limit (288 ps for the top, since sign-off read that pin 2.9% above the flow) on the
extracted parasitics, with the ECO route that the stage already had for hold buffers.

A trial on T11g's closed database (by hand, not kept) repaired every net over the target: 55 pins on 28 nets,
most of them slice inputs, which carry no slew limit in the slice views and which sign-off does not flag. The
resizer's BUFx2 repeaters on ``ctx_req_wdata[61]`` of slice 0 then cost 120 ps of setup (``setup WNS -107.5 ps``
at SS after the ECO route, which itself routed the 76 nets to 0 violations in four iterations). Commit 76b9dfd
repairs only nets into standard cells whose setup slack is at least 100 ps; on T11g that was 2 nets (5 pins), 2
buffers. The second trial was stopped by the memory limit of the machine while run 14's top routed beside it.

The slices' inputs reach up to 510.8 ps of slew at SS (``scan_in[1]`` and ``test_mode`` of slice 4,
``ctx_req_wdata`` of slices 0 and 4 on T11g). The slice views tabulate their check arcs over input slews up to
200 ps, so the top extrapolates there; flat timing, which times those pins at their real slews, is the check that
covers them.

Run 14, top (T12)
=================

Stage times (``build/top/runs.log``)::

    synth 26 s, floorplan 43 s, global_place 256 s, place 127 s, cts 1261 s, route 3393 s,
    closure 652 s, closure_hold 1796 s, abstract 66 + 52 + 51 s (then synth 34 s and floorplan 50 s of the stopped
    hand-off try, below)

The placement is T10d's again, byte for byte, and the clock tree database is T12's trial (same checksum). The
route stage repaired hold on placement estimates and on global routes as in T11g and routed to 0 violations::

    route:   setup WNS -8.1 ps at SS, hold WNS 17.5 ps at FF; 61,498 cells, utilization 63.0%, SLVT 6.7%
    clock: 5510 sinks, insertion 425.7 to 549.1 ps and skew 123.4 ps at SS, skew 118.2 ps at FF

The registers again came early after detailed routing (431.0 to 493.7 ps at SS), and the closure slowed the
register tree level by level to 489.4 to 552.1 ps against slice middles of 520.7 to 531.3 ps; 3 drivers went to
SLVT for slew and 23 cells were swapped::

    closure: setup WNS 14.7 ps at SS; hold WNS 24.3 ps at FF
    clock: 5510 sinks, insertion 476.9 to 544.2 ps and skew 67.3 ps at SS, skew 100.4 ps at FF

``flow/closure_hold.tcl`` then found 10 standard-cell pins on 4 nets over 288 ps at SS (the ``u_ctx_in_fifo``
port net among them) and no hold miss, added 4 buffers, and routed the 8 changed nets to 0 violations in two
iterations::

    closure_hold: setup WNS 5.5 ps at SS; hold WNS 24.8 ps at FF; 4 slew buffers, 0 hold buffers
    clock: 5510 sinks, insertion 483.8 to 554.0 ps and skew 70.2 ps at SS, skew 101.1 ps at FF

The worst setup path after the slew repair runs from ``u_ctx_engine.words[56]`` through three hold buffers to
``ctx_req_wdata[56]`` of slice 4, which arrives at 474 ps of slew; the slice view's setup arc there lies beyond its
tabulated 200 ps. The closed top holds 27,881 hold buffers.

Sign-off of the top
-------------------

The make run's own sign-off of the top (``signoff run signoff/npa_top.toml -j 9 --record``) passed every check it
reached, but failed electrical and clocks on their pending rows alone::

    FAIL  electrical   fail pending/*: nothing fails under the pending row npa_top:electrical: remove the row
    FAIL  clocks       fail pending/*: nothing fails under the pending row npa_top:clocks: remove the row
    PASS  slack (30 of 30), corners, parasitics, lvs, power, grid, macros, ir (1.89%), routing, gatesim, equiv, ...

Both slew misses of T11g were gone. The two rows were taken out of ``signoff/pending`` and the top's sign-off run
again in the same folder (``signoff run signoff/npa_top.toml -j 8 --record --out build/signoff_top_final``), beside
the first one, which was stopped in its DRC step so that the make run could go on to the own checks::

    figures: synth_cells=30218 die_area_um2=1.7814e+05 cell_area_um2=6971.7 wire_length_um=4.8897e+05
      power_mw=201.74 setup_slack_ns=0.005484 hold_slack_ns=0.027631 timed_endpoints=27442
    PASS  electrical   slew/func/SS: 0 pins over; worst u_ctx_in_fifo.g_entry[1].stored[19]$_DFF_P_/D 0.285 ns
    PASS  clocks       slew/func/TT: 34.519 ps (at most 60), u_ctx_engine.words[37]$_DFFE_PP_/CLK; 0 of 6001 pins over
                       port_skew/func/SS/clk_core: 0.045732 ns (at most 0.05), mean 0.4949
    PASS  ir           drop/VDD 1.932 % (at most 2), drop/VSS 1.888 %
    SIGNOFF PASS npa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels of run 14 therefore sign off. The slack row of ``runs/signoff.csv`` for the top is this run's
(``--record``); the slice's is the make run's.

Own checks
----------

``make check-own`` in the make run::

    PASS flat timing func/ss: setup WNS 9.2 ps (TNS 0.0 ps), hold WNS 36.1 ps, 45065 clock sinks
    FAIL flat timing func/ff: setup WNS 234.1 ps (TNS 0.0 ps), hold WNS -5.0 ps, 45065 clock sinks
    PASS flat timing shift/ss: setup WNS 319.4 ps (TNS 0.0 ps), hold WNS 36.1 ps, 45065 clock sinks
    PASS flat timing shift/ff: setup WNS 567.1 ps (TNS 0.0 ps), hold WNS 5.6 ps, 45065 clock sinks
    PASS clock flat clk_core: 44566 sinks, insertion 483.8 to 566.0 ps, skew 82.2 ps; latest g_slice[6].u_slice/u_datapath.stage_valid[5]$_SDFF_PP0_/CLK, earliest g
    PASS clock flat clk_fab: 499 sinks, insertion 162.6 to 178.4 ps, skew 15.8 ps; latest u_ctx_out.ctx_out_data[59]$_DFFE_PP_/CLK, earliest u_ctx_in_fifo.write_gra
    FAIL clock flat clk_core: 44566 sinks, insertion 290.9 to 411.2 ps, skew 120.3 ps; latest g_slice[7].u_slice/u_datapath.g_variance_pipe[8].held[21]$_DFF_P_/CLK,
    PASS clock flat clk_fab: 499 sinks, insertion 107.4 to 124.7 ps, skew 17.3 ps; latest u_ctx_out.ctx_out_data[59]$_DFFE_PP_/CLK, earliest u_ctx_in_fifo.g_entry[2
    PASS slvt slice: 11.15% SLVT, 4890 of 43840 standard cells (LVT 7633, RVT 31317); 204194 fillers and 1599 tap cells not counted
    PASS slvt top: 6.72% SLVT, 4136 of 61502 standard cells (LVT 9659, RVT 47707); 2169442 fillers and 7358 tap cells not counted
    PASS outline: slice starting utilization 46.26% (36403 cells 5091 um2, macros 562 um2, taps 47 um2, core 156.82 x 78.57 um), 43.37% with the 36403 cells of the 
    PASS fourstate: control outputs known at 437 clk_core and 175 clk_fab edges after reset; 395 taps words, 8 status beats, 4 save words
    PASS scan shift slice: 2 chains, the longest of 2440 elements, at least 200 bits through each
    PASS scan shift top: 20 chains, the longest of 2743 elements, at least 200 bits through each
    PASS stage slack: 19 endpoints, worst setup slack 338.7 ps at SS at u_datapath.fraction_s7[2]$_SDFF_PP0_/D
    PASS mutant proof pi_clamp (contract): sby ends in PASS
    PASS mutant proof issue_wait (contract): sby ends in PASS
    FAIL check-own: check-flat-timing check-clock-flat

The flat hold miss lies at 9 ``tap_data`` outputs: the flat check counts their output budget from the mean clock
arrival over both levels (318.5 ps at FF), and the ``tap_word`` registers of the top launch at 257.7 ps. It is the
FF skew of the register tree against the slices (``clock_flat``), which grew from T11g's 110.7 ps to 120.3 ps: the
closure balances the register tree at SS only, where the skew is 82.2 ps. Both stand in ``signoff/pending``.

Hand-off
--------

The make run was stopped by hand after its own checks, before ``make eco`` and ``make handoff``: with the worktree
moved, the top's stamps hold the settings file's older content, and ``make handoff`` would have started the top
again from its global placement in the folder that sign-off was reading (a first try did so, was stopped in global
placement, and rewrote only ``synth.v`` and ``floorplan.odb``, both byte for byte equal to runs 12 and 13).
``make handoff pin-table`` then ran with the closed databases and views marked up to date (``-o``). The hand-off
SDC of mode func gives the mean register arrival of ``clk_core`` as 494.9 ps at SS and 300.4 ps at FF, and of
``clk_fab`` as 185.9 ps and 121.2 ps; the pin table matches run 14's 772 signal pins unchanged.

ECO slice on run 14's base
==========================

Each trial ran ``make eco-slice-signoff ECO_BASE_SLICE=<run 14's slice>`` in a worktree of its own, beside run 14,
with the ECO scripts of the commit named (by hand, not in a make signoff run).

* Run 10's base first, at 5d6c7f3's ECO stage: destroying the wires of the 36 nets whose M1 or M2 wires lay over a
  new cell, before the incremental global route ended, took the ECO route from 6 M2 shorts to 0 violations; the
  new register ``u_datapath.diagonal_fits_s16`` then missed setup by 13.2 ps at SS behind ``eco_5``, an INVx1 that
  drove it 53 um away. 5d6c7f3 gives a new cell on a path under 60 ps of setup slack on placement estimates the
  next drive strength of its family (``eco_5`` went to INVx4).
* Run 14's base (5d6c7f3): routed clean, setup +10.1 ps at SS and hold +9.2 ps at FF in the flow, 40 cells added,
  6 removed, 0 moved. Sign-off could not read the ECO netlist: the hold buffer ``eco_hold1`` and its net had one
  name, which Yosys refuses. 76b9dfd names the nets ``eco_hold_net``.
* 76b9dfd: sign-off found 36 nets open (LVS) and without parasitics: the crossing nets had kept neither wires nor
  guides, since the incremental global route takes up only nets whose connections changed, also when each pin was
  taken off and put back; the detailed router skips a net without a guide and counts no violation. Equivalence
  failed on 20 registers and every gate-level run of the layout failed (the new flag read 1 after reset). 08693ea
  routes the block globally once more after the incremental route, which routes only the nets without wires, and
  renames ``u_datapath.exponent_s7[1]`` and ``[2]``, whose type of cell the clamp changes from ``$_SDFF_PP0_`` to
  ``$_SDFF_PP1_``, after routing.
* 08693ea: LVS, parasitics, routing, DRC, slack and electrical pass; equivalence still failed on the same 20
  registers, the gate-level runs still failed, and frozen named the rename of ``exponent_s7[1]``. The cause lies in
  ``scripts/eco_patch.py``: it built each changed register's cone as the value at the register's output and wired
  it to D, but every flop of the library has only QN, so every changed register stored its complement. 6bb2e3f
  builds the D pin's own literal (37 cells added instead of 39) and lists ``exponent_s7[1]`` under ``[frozen]``.
* 6bb2e3f: the first layout run on run 14's base was stopped by the machine's memory limit (the OOM killer took
  it, beside run 14's own checks); the second routed clean in 1209 s (35 crossing nets, 126 nets routed again)::

    eco: 38 cells_added, 6 cells_removed, 0 cells_moved, 126 nets_rerouted
    setup_wns_ss_ps 10.3   setup_tns_ss_ps 0.0   hold_wns_ff_ps 9.6

  A partial sign-off run (``signoff run signoff/npa_slice_eco.toml --only equiv,lvs,frozen,goals``)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed (clock_tree: frozen.except allows 6 changes)
    PASS  lvs          7 of 7 items passed
    ERROR goals        error die_area_um2: this run measured no figure die_area_um2

  The goals error belongs to the partial run, which does not run the design check that measures the die. A
  second partial run (``--only gatesim``)::

    PASS  gatesim      24 of 24 items passed

  The full ECO sign-off (every check in one run, with power, IR, timing and DRC) has not run on this layout, and
  no ECO top has been built.
