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
