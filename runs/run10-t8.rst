======================================================
Slice run 10 and top run T8: S7 reserve and port skew
======================================================

Run 10 is the slice of a ``make signoff`` from an empty build folder, on a new machine of the same kind (15 cores,
47 GB), with three changes against run 9: the S7 registers are timed in the flow with the 250 ps reserve that the
clamp needs, the slice's clock gates take ICGx2 in SLVT before the tree is built, and the slice closure moves clock
sinks that lie far from their leaf. T8 is the top on run 10's slice views, with the T7 fixes (port tree nets named
apart) and the closure's port-register pass.

How the run went
================

- ``make signoff`` at commit b778751 stopped at the slice's clock tree stage, on the stage's own budget check:
  ``clock insertion delay is 300.858698 ps, above 300 ps``. The same placement without the reserve (a control run
  from global placement) gave 228.0 to 284.2 ps. With the reserve, the deepest gated branch (stage gate 10) sat
  behind an ICGx1 RVT gate and a 3-level subtree, and the tree builder put seven BUFx12 delay buffers ahead of the
  ungated registers to match it (``delaybuf_20`` to ``delaybuf_26``, 62.5 to 221.4 ps).
- Commit b49800b moves the gates to ICGx2 SLVT before the tree. On the same placement the tree came out at 222.5 to
  278.1 ps with 55.6 ps of skew at SS (run 9: 228.8 to 283.3 ps, 54.6 ps). ``make signoff`` was started again from
  an empty folder at b49800b.
- The slice's sign-off at b49800b failed one item, ``clocks: slew/func/TT 80.767 ps (at most 60),
  u_datapath.g_lambda_inv_pipe[10].held[13]$_DFF_P_/CLK; 9 of 4879 pins over``. The leaf
  ``clknet_leaf_7`` of stage gate 10 sat at x = 62 um with sinks from 16 to 130 um. Commit 8546c38 adds the slice
  closure's clock stage (``flow/closure_clock.tcl``), which moved 19 sinks lying more than 40 um from their leaf to
  the nearest leaf of their tree and routed the 9 changed leaves with no violation left. The slice closure, its
  clock stage and its views were run again at 8546c38 in the same folder. Every earlier slice stage has the same
  inputs at b49800b and 8546c38, so their results stand for 8546c38.
- The new views differ from the first ones (cfg_dir hold 99.3 to 109.4 ps in the slow view, among others), so the
  top, which had reached its route stage on the first views, was stopped and started again from its floorplan at
  8546c38.

Slice stages
============

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 101 s, 41 s
     - 36,403 cells
   * - global placement, placement
     - 211 s, 98 s
     - setup +4.7 ps with the reserve, hold +10.2 ps; 46.6% utilization, 11.8% SLVT
   * - clock tree
     - 215 s
     - 222.5 to 278.1 ps, skew 55.6 ps at SS and 32.1 ps at FF; setup +10.8 ps, hold +19.4 ps
   * - route
     - 2,831 s
     - on global routes -139.0 ps before repair, +0.6 ps after; routed and extracted setup +10.3 ps (with the
       reserve), hold +14.5 ps; 0 violations
   * - closure
     - 205 s
     - no swap needed
   * - closure, clock stage
     - about 10 min
     - 19 sinks moved, 9 leaves routed again, 0 violations; setup +10.4 ps, hold +9.2 ps, clock 221.8 to 290.7 ps
       with 68.9 ps of skew at SS and 50.1 ps at FF

The S7 registers keep 338.7 ps of setup slack at SS on the closed netlist (``make check-s7``: ``PASS stage slack:
19 endpoints, worst setup slack 338.7 ps at SS at u_datapath.fraction_s7[2]``), against 200.5 ps in run 9.

Slice sign-off
==============

``signoff run signoff/npa_slice.toml -j 6 --record`` at 8546c38, 14 minutes::

    FAIL  clocks       8 of 10 items passed, 400 s
    figures: ... synth_cells=36403 die_area_um2=12834 core_area_um2=12321 cell_area_um2=5782.2
      wire_length_um=2.3068e+05 power_mw=23.94 period_ns=1 setup_slack_ns=0.010391 hold_slack_ns=0.009225 ...
    SIGNOFF FAIL npa_slice (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

Clock slew at TT still misses on three pins of one leaf of stage gate 8, 61.4 to 63.6 ps against 60 ps
(``u_datapath.g_taps_pipe[8].held[0]``, ``g_matrix_pipe[8].held[19]`` and ``fine_shift_s8[0]`` on
``clknet_leaf_13``, whose buffer sits at x = 114 um with sinks out to x = 79 um, within the 40 um reach). Port skew
passes (21.7 ps at SS over 215 port registers), and so do slack, DRC, LVS, equivalence, gate-level runs, power and
IR drop.

The clock stage now also moves any sink whose slew at SS is over 50 ps to a nearer leaf of its tree, and gives a
leaf that keeps such a sink a BUFx16f buffer (commit b06202d). On a copy of run 10's closed database it moved 15
sinks (the three above among them, at 69.5 to 71.4 ps at SS) and routed 9 leaves with no violation; clock 221.8 to
282.0 ps with 60.3 ps of skew at SS. A partial sign-off of that copy (``--only
clocks,slack,electrical,routing,lvs,drc,placement``) passed all seven checks, clocks 10 of 10 items. This rule has not
run in a ``make signoff``, and the top of this run stands on run 10's views as they are.

Top run T8
==========

T8 is the top on run 10's slices in the same folder. Its floorplan ran again at 8546c38 on run 10's final views
and gave the same database, so make kept the global placement and placement made on the first views: their stamps
did not list the slice views, although both stages time the slices through them (fixed in commit b06202d, which
also lists them for route and closure). The clock tree and route ran on the final views.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 36 s, 61 s
     - 32,218 cells at placement
   * - global placement, placement
     - 360 s, 176 s
     - on run 10's first views
   * - clock tree
     - 1,687 s
     - on the trial global route 489.4 to 571.3 ps, skew 81.9 ps at SS and 77.8 ps at FF
   * - route
     - 3,215 s
     - on global routes after repair setup -13.0 ps, hold +40.0 ps; routed and extracted setup +4.3 ps,
       hold -23.7 ps, clock 448.5 to 590.5 ps with 142.0 ps of skew at SS; 0 violations
   * - closure (commit ae63a3f, by hand)
     - 496 s
     - clock balance over six levels, registers 453.7 to 516.2 ps moved to 530.5 to 596.3 ps against slice
       middles of 556.6 to 566.8 ps; port pass with no swap needed; 30 swaps in all; setup +7.0 ps,
       hold -7.6 ps; clock 508.4 to 587.2 ps, skew 78.8 ps at SS and 115.1 ps at FF
   * - closure hold stage
     - stopped
     - 50 hold buffers; 5 M2 shorts left after the first round and again in the second; stopped before the
       full route, and the closure's database went to sign-off

Routing moved hold by 64 ps again (+40.0 ps on global routes, -23.7 ps routed), the same cause as in T4 and T6: the
routed register tree runs about 40 to 55 ps faster than its global-route estimate, while the slice pins come later
(about 310 to 320 ps routed). The closure's balance took the registers back onto the slices' window, and its RVT
swaps for hold found no cell with 30 ps of setup slack to spare on the 21 paths left.

The closure was run three times. The first, at 8546c38 under make, mixed clk_fab's port registers (about 180 ps)
into clk_core's mean and began slowing fabric leaves, and was stopped. The second, at 6b63177, crashed in its hold
rounds inside OpenSTA (``sta::Path::prevArc``, an index past a vertex table) on paths found after the setup repair,
once the port pass had built path objects. The third, at ae63a3f, finds the port registers by fanout and fanin
(580 for clk_core, 467 for clk_fab; 215 on the slice, sign-off's count there) and ran through. The closure stages
were run by hand with the Makefile recipe's commands, because the stamp fix of b06202d would have sent make back to
the top's global placement.

Port registers after the closure (flow figures at SS)::

    closure ports: clk_core, 580 port registers, 530.5 to 576.0 ps, mean 557.4 ps, tolerance 40.0 ps
    closure ports: clk_fab, 467 port registers, 180.6 to 196.8 ps, mean 191.7 ps, tolerance 100.0 ps

T8 sign-off
-----------

``signoff run signoff/npa_top.toml -j 10 --record`` on the closure's database, 46 minutes::

    FAIL  slack        27 of 30 items passed, 1505 s
        fail setup/func/SS: -0.004803 ns (at least 0), u_ctx_engine.ctx_req_addr[6]$_DFFE_PP_/QN to
          g_slice[1].u_slice/ctx_req_addr[6]; 1 of 13179 endpoints miss
        fail hold/func/FF: -0.006558 ns (at least 0), g_slice[7].u_config.cfg_freeze[3]$_SDFFE_PP0P_/QN to
          g_slice[7].u_slice/cfg_freeze[3]; 21 of 13157 endpoints miss, by 0.03306 ns in all
    PASS  clocks       port_skew/func/SS/clk_core 0.036068 ns (at most 0.05), 0 of 579 port registers over
    FAIL  levels       fail npa_slice: build/signoff/npa_slice/report.json says FAIL
    SIGNOFF FAIL npa_top (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power,
      ir, parasitics, slack, clocks, levels

Of the eleven failures, nine are only the sign-off's demand to remove a pending row that nothing fails under any
more: rtl, structure, crossings, equivalence, gate-level runs (with the multiplier-sharing assertion, seeds 1 to 3),
power (201.9 mW), IR drop, parasitics and clocks all pass. The port tree's own net names (T7's fix) cleared the
first eight, and port skew is 36.1 ps at SS, 23.8 ps at TT and 21.6 ps at FF against 50 ps (T6: 62.8 ps). The
closure's port pass made no swap in T8, so the pass itself has not yet been seen to mend a miss. DRC, LVS, routing,
electrical, sdc, constrained, exceptions, corners, grid and macros pass. Left open: setup -4.8 ps on one slice input
and hold -6.6 ps on 21 configuration inputs of slice 7, both on the slice views (the closure's hold stage is what
was meant to mend the second), and levels, which follows the slice's clock slew miss.

.. list-table::
   :header-rows: 1

   * - figure
     - T6
     - T8
   * - setup, hold (sign-off)
     - +6.3 ps, +2.6 ps
     - -4.8 ps, -6.6 ps
   * - port skew at SS
     - 62.8 ps
     - 36.1 ps
   * - checks stopped by the port tree's names
     - 8
     - 0
   * - power
     - not measured
     - 201.9 mW

Project checks on T8
--------------------

``make check-own`` after the top's sign-off, in the same folder::

    FAIL flat timing func/ss: setup WNS -46.6 ps (TNS -650.4 ps), hold WNS 8.9 ps, 45065 clock sinks
    FAIL flat timing func/ff: setup WNS 229.3 ps (TNS 0.0 ps), hold WNS -4.4 ps, 45065 clock sinks
    FAIL clock flat clk_core: 44566 sinks, insertion 514.1 to 596.7 ps, skew 82.6 ps (SS)
    FAIL clock flat clk_core: 44566 sinks, insertion 305.7 to 442.0 ps, skew 136.3 ps (FF)
    PASS slvt slice: 11.15% SLVT; PASS slvt top: 9.68% SLVT
    PASS outline, PASS fourstate, PASS stage slack (S7, 338.7 ps), PASS mutant proofs
    FAIL scan shift slice: verilator could not build the bench

The flat setup misses sit at the register files' ``wdata_in`` in slices 0 and 4, at the end of the longest clock
feeds; the slice alone meets them. The scan shift bench could not be built because the slice now holds ICGx2 SLVT
gates and the simulation's clock-gate model named only ICGx1; with the model added (``scripts/icg_model.v``, commit
after the run) both levels pass: ``PASS scan shift slice: 2 chains, the longest of 2440 elements`` and ``PASS scan
shift top: 20 chains, the longest of 2743 elements``.

ECO slice
=========

The ECO patch on run 10 (39 patch cells, 6 removed, one hold buffer on a new shift path) did not route clean. Three
tries, each from the same closed base:

- Rounds of incremental routing (commit 079de9f): 8 M2 shorts after the first round, the same 8 on the same nets
  after the second, and the same 8 again after a full detailed route of all 43,940 signal nets on the held guides.
- One free site either side of each new cell (commit c21577a): 7 M2 shorts after the first round, stopped.

Six of the eight shorts of the first try lie at the two new scan flops (``diagonal_fits_s16``, ``diagonal_flag``),
and the others at a new AO21 among hold buffers. SDFHx1 carries M2 shapes of its own, so a new flop between locked neighbours takes M2 that their
pins need for access, and no routing clears that. The next step is to place new cells with M2 shapes only in gaps
where no neighbour's pin lies under those shapes. No ECO views or ECO sign-off were made.

Clock wire estimate against extraction
======================================

``python3 scripts/wire_rc_fit.py`` fits each layer's capacitance per micron to the extracted SPEF over the routed
lengths of a set of nets, and compares it with the layer values that the flow's estimates use (the platform's
``setRC.tcl``). On T8's routed top (``final.def``, ``final.spef``)::

    109 nets matching ^clknet.*clk_core_regs, 3111 um routed
    layer  length um  fitted fF/um  setRC fF/um
    M2          245        0.1760       0.1845
    M3          323        0.1644       0.1540
    M4         1155        0.1215       0.1894
    M5         1388        0.1052       0.1716
    total capacitance: extracted 383.1 fF, setRC on routed lengths 551.9 fF

The register tree's wires carry 31% less capacitance in the extraction than the estimate gives them, mostly on M4
and M5, where they run with few neighbours. Over all 448 clock nets of run 10's slice the gap is 8%. This is the
measured part of the register tree's move between global route and extraction, and the next top run balances its
tree on the trial global route with M4 and M5 capacitance set to the fitted values for that step. The fitted
resistances include the vias and are not compared.
