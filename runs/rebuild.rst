=====================================
Clean rebuild (slice run 9, top T4)
=====================================

Slice run 9 and top run T4 are one ``make signoff`` from a clean checkout of commit 8b3d134, in a build folder of
its own, on 15 cores shared with other runs. Every stage ran from committed files. The lock-up naming and the
other steps that T3 took by hand are part of the stage scripts, so T4 is the first top that make rebuilds.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - slice run 9
     - top T4
   * - synthesis
     - 172 s, 36,403 cells
     - 48 s, 30,218 cells of the top's own logic
   * - floorplan, global placement, placement
     - 664 s
     - 703 s
   * - clock tree
     - 389 s
     - 1,192 s; 424.3 to 503.3 ps, skew 79.0 ps at SS (estimate)
   * - route
     - 5,550 s
     - 4,012 s; 0 violations
   * - closure
     - 236 s, no swap
     - 718 s, 24 clock buffers swapped
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL, 23 checks passed

Slice sign-off (``signoff run signoff/npa_slice.toml -j 8``)::

    figures: ... die_area_um2=12834 core_area_um2=12321 ... power_mw=23.945 period_ns=1 setup_slack_ns=0.006189 hold_slack_ns=0.015559
    SIGNOFF PASS npa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top sign-off (``signoff run signoff/npa_top.toml -j 8``, 91 minutes)::

    FAIL  gatesim      fail pending/*: nothing fails under the pending row npa_top:gatesim: remove the row
    FAIL  parasitics   fail pending/*: nothing fails under the pending row npa_top:parasitics: remove the row
    OPEN  electrical   fail slew/func/SS: 12 pins over; worst test_mode 0.5833 ns (at most 0.32), _47149_/A1 0.322 ns (at most 0.32)
    OPEN  slack        fail hold/func/FF: -0.017132 ns (at least 0), g_slice[7].u_config.cfg_lambda_inv[14]$_SDFFE_PP0P_/QN to g_slice[7].u_slice/cfg_lambda_inv[14]; 51 of 13157 endpoints miss
    FAIL  clocks       fail pending/*: nothing fails under the pending row npa_top:clocks: remove the row
    OPEN  sdc          fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 17 more: [0, 0] ns against the mean clock arrival at SS (min at most 0, max at least 0.05)
    SIGNOFF FAIL npa_top (not signed off): 23 passed; failed: gatesim, parasitics, clocks; open: slack, electrical, sdc, record

Three rows failed only because their misses had gone: the gate-level runs pass with the reset-aware sharing
assertion, every loaded net has parasitics, and no clock pin is over the slew limit. The partial parasitics and
the clock slew at ``u_ctx_out.ctx_out_data[37]`` belonged to T3's hand-built top and its rename script, and a
top built by the stage scripts has neither. The three rows are removed.

Own checks (``make check-own``): clock insertion and skew over all 44,566 flop and register-file clock pins
444.3 to 542.9 ps with 98.6 ps of skew, SLVT 10.9% and 9.9%, outline, four-state run and scan shift through all
22 chains pass. Flat timing fails::

    FAIL flat timing func/ss: setup WNS -48.9 ps (TNS -118.7 ps), hold WNS -13.5 ps, 45065 clock sinks
    FAIL flat timing func/ff: setup WNS 223.1 ps (TNS 0.0 ps), hold WNS -31.9 ps, 45065 clock sinks

The S7 check (``make check-s7``, added after this run and run on its databases) fails::

    FAIL stage slack: 19 endpoints, worst setup slack 200.5 ps at SS at u_datapath.fraction_s7[13]$_SDFF_PP0_/D, under 250 ps

Diagnosis
=========

- Hold at the top and across the hierarchy. On global routes after the repair the top held +20.0 ps of hold at FF,
  after detailed routing -37.4 ps, and after the closure -18.1 ps. The routed register tree spread from 79 ps to
  140 ps at SS, and slice 7's pin clock (211.7 ps at FF) came 37 ps before the top's configuration registers that
  drive it. The tree is balanced on placement estimates only, and the repair on global routes sees the same
  clock that those estimates gave.
- The views. write_timing_model leaves out set_timing_derate. On ``ctx_req_addr[0]`` the slow view gave a setup
  arc of 334.8 ps where the slice with its derates needs 372.9 ps, 28.0 against 49.4 ps of hold, and 348.6
  against 366.4 ps of clock to ``tap_valid``. The top therefore saw the slices about 20 to 40 ps kinder than flat
  timing does, which is most of the flat setup miss on the context paths.
- Slew. ``test_mode`` is held by case analysis in both modes, so no repair buffers it, and it runs as one wire
  from the south edge to the eight slices. ``net5839`` is a BUFx10 that placement repair gave 84 decoder loads;
  the route stage's repair_design has no slew margin, so it stops at the limit and extraction lands just over it.
- S7. The path from ``denominator_s6`` through the leading-one detect is 700 ps of logic, and the S6 gated
  branch of the slice's tree launches 44 ps after the S7 branch captures. Placement with ideal clocks kept
  +445 ps there (run 4); nothing in the flow holds the reserve once the tree is built.

Fixes that followed
===================

- The slice views are measured again with the SDC's derates and written over the model's arcs, check arcs and
  delays both; each arc is first measured without derates and must give back the model's value within 1 ps.
  The clock tree paths give the earliest and the latest register at one corner, so the view's window is the
  slice's skew (204.4 to 267.7 ps at SS, 63 ps).
- ``test_mode`` gets a buffer tree at the floorplan, sized by the stage count and ceiling division of the
  reference note on high-fanout buffer trees (eight slice pins, branch 4: two column buffers under one at the
  port).
- The top's clock tree stage routes globally after the tree and balances the slice chains and the register tree
  again on the global-route parasitics, before the route stage's repairs.
- The closure slows cells of hold-failing paths to RVT where 30 ps of setup slack stays.

Run T5, the top on these fixes with the views of slice run 9 written again, reached the clock tree stage. Its
first attempt stopped at the stage's final report, where report_clock_skew aborted the session (an index past a
vertex table, OpenSTA 26Q2, seen twice, both times after repair_timing with the derated views); the report now
leaves report_clock_skew out, and the second attempt completed the stage. The balance on the trial global route
found the slice pins 276.9 to 297.1 ps apart where the placement estimate had them within 5 ps, and the registers'
window 20 ps early against the slices' middles::

    route balance 0: slice pins 291.3 285.7 279.4 276.9 297.1 293.5 278.9 296.1 ps
    route balance 2: slice pins 308.5 302.6 313.4 310.7 313.9 310.4 312.9 313.0 ps
    route balance 0: registers 516.2 to 551.8 ps, slice middles 544.5 to 555.5 ps
    route balance 1: registers 532.4 to 568.1 ps, slice middles 544.9 to 556.0 ps
    balance on global routes: 61 clock buffers added

.. list-table:: Clock over all sinks at SS (and FF), the slices through their views
   :header-rows: 1

   * - stage
     - T4
     - T5
   * - clock tree, placement estimate
     - 424.3 to 503.3 ps, skew 79.0 ps (80.1 ps)
     - 477.6 to 550.3 ps, skew 72.7 ps (63.0 ps)
   * - trial global route, before balance
     - not measured
     - 475.0 to 558.5 ps, skew 83.4 ps (69.8 ps)
   * - trial global route, balanced
     - not measured
     - 506.8 to 581.5 ps, skew 74.7 ps (69.2 ps)
   * - routed, after closure
     - 441.2 to 523.9 ps, skew 82.8 ps (121.0 ps)
     - not run

The worst setup path on the trial route (-194.9 ps) is the ``scan_en`` tree into the context FIFO's scan enables,
which the flow times and sign-off holds constant; the route stage repairs it, as it did in T4.

Not run: T5 past the clock tree (its route stage takes about 70 minutes), and any fix of the S7 reserve, of
``net5839`` or of the scan outputs' budget.
A scan_en tree at the floorplan was tried and dropped: its flops are not placed there, and the timing-driven
placer's repair failed on the tree's dont_touch loads (RSZ-3006) or, without dont_touch, removed it.
