====
Runs
====

Each row is one run of the flow on the commit or working RTL named, with the figures as the flow's own reports gave
them. Timing is at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty and ideal clocks before the clock tree;
hold is at FF. The macros have a typical view only, so every figure that crosses a macro rests on that view,
derated by 10%, and is an estimate. A blank means the stage did not produce the figure.

.. list-table:: Slice runs
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - synth cells
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - core um
     - util %
   * - 0a
     - first datapath, interval 2
     - placement
     - 45,884
     - -308.4
     - -127,313
     - +10.2
     -
     -
     - 171.40 x 85.86
     - 46.2 / 52.0
   * - 0b
     - same, SLVT allowed
     - placement
     - 46,647
     - -174.3
     - -37,745
     - +10.0
     -
     -
     - 172.42 x 86.40
     - 51.8 placed
   * - 0c
     - same, ABC delay 850 ps
     - placement
     - 46,155
     - -150.3
     - -29,208
     - +9.8
     -
     -
     - 171.94 x 86.13
     - 51.3 placed
   * - 1
     - carry-save multipliers, interval 2
     - placement
     - 38,793
     - +8.9
     - 0
     - +10.3
     - 0 (estimate)
     -
     - 160.92 x 80.46
     - 46.3 / 46.3
   * - 2
     - same, ABC delay 850 ps
     - placement
     - 39,859
     - +0.7
     - 0
     - +10.2
     - 0 (estimate)
     -
     - 162.59 x 81.54
     - 46.2 / 46.2
   * - 4
     - interval 4 (module default), commit fb5a038
     - placement
     - 36,611
     - +8.8
     - 0
     - +10.0
     - 0 (estimate)
     -
     - 157.14 x 78.57
     - 46.3 / 46.2
   * - 5
     - ready from registers, commit ebcbb28
     - placement
     - 36,404
     - +4.0
     - 0
     - +8.9
     - 0 (estimate)
     -
     - 156.82 x 78.57
     - 46.9 placed
   * - 6
     - ready from registers, commit ebcbb28
     - global route
     - 36,404
     - +0.3
     - 0
     - +10.0
     - 0
     -
     - 156.82 x 78.57
     - 49.9 after the tree
   * - 7
     - commit ebcbb28
     - GDS, sign-off
     - 36,404
     - +3.2
     - 0
     - +3.2
     - 0
     - 0
     - 156.82 x 78.57
     - 50.2
   * - 8
     - commit ebcbb28, hold repaired to 20 ps
     - GDS, sign-off
     - 36,402
     - -1.3
     - -2.2
     - +14.2
     - 0
     - 0
     - 156.82 x 78.57
     - 52.5
   * - 8c
     - run 8 after closure (six SLVT swaps)
     - SIGNOFF PASS
     - 36,402
     - +6.3
     - 0
     - +14.2
     - 0
     - 0
     - 156.82 x 78.57
     - 52.5
   * - 9
     - commit 8b3d134, clean ``make signoff``, closure without swaps
     - SIGNOFF PASS
     - 36,403
     - +6.2
     - 0
     - +15.6
     - 0
     - 0
     - 156.82 x 78.57
     - 52.5
   * - 10
     - commit 8546c38, ``make signoff`` from an empty folder with the S7 reserve, ICGx2 SLVT gates and the
       closure's clock stage (``runs/run10-t8.rst``)
     - SIGNOFF FAIL (clock slew at TT on 3 pins)
     - 36,403
     - +10.4
     - 0
     - +9.2
     - 0
     - 0
     - 156.82 x 78.57
     - 51.5 after the tree
   * - 11
     - commit f479e9e, ``make signoff-slice`` from an empty folder, the closure's clock stage with its slew rule; views
       again at a929225 over input slew (``runs/run11-t9.rst``)
     - SIGNOFF PASS (29 checks)
     - 36,403
     - +10.3
     - 0
     - +10.8
     - 0
     - 0
     - 156.82 x 78.57
     - 51.5 after the tree
   * - 12
     - commit 309f196, ``make signoff`` from an empty folder; views again at ade786f (``runs/run12-t10.rst``)
     - SIGNOFF PASS (29 checks), at 309f196 and again at ade786f
     - 36,403
     - +10.3
     - 0
     - +10.8
     - 0
     - 0
     - 156.82 x 78.57
     - 51.5 after the tree
   * - 13
     - ``make signoff`` from an empty folder at 273ab44, worktree at 4e5b371 from the route stage on (only a top
       script differs); top stopped in its route stage (``runs/run13-t11.rst``)
     - SIGNOFF PASS (28 checks)
     - 36,403
     - +10.3
     - 0
     - +10.8
     - 0
     - 0
     - 156.82 x 78.57
     - 51.9 routed
   * - 14
     - ``make signoff RECORD=--record`` from an empty folder, started at f0b7be3, worktree at 6c0b031 and 76b9dfd
       from the stages named in ``runs/run14-t12.rst``; both levels in one run
     - SIGNOFF PASS (28 checks)
     - 36,403
     - +10.3
     - 0
     - +10.8
     - 0
     - 0
     - 156.82 x 78.57
     - 51.9 routed

   * - 15
     - ``make signoff RECORD=--record`` from an empty folder, started at 9597d09, worktree at 796c46b from the top's
       closure (``runs/run15.rst``); both revisions in one run
     - SIGNOFF PASS (28 checks)
     - 36,403
     - +10.3
     - 0
     - +10.8
     - 0
     - 0
     - 156.82 x 78.57
     - 51.9 routed
   * - 15 ECO
     - run 15's base slice with both ECO patches, in the same make run
     - SIGNOFF PASS (29 checks; sign-off hold +10.7 ps); 40 cells added, 8 removed, 0 moved
     - 36,572
     - +10.3
     - 0
     - +9.6
     - 0
     - 0
     - 156.82 x 78.57
     -
   * - 16
     - ``make signoff RECORD=--record`` from a clean checkout of 8be0e9d and an empty folder, left alone to its end
       (``runs/run16.rst``); both revisions in one run, release 1.0
     - SIGNOFF PASS (28 checks)
     - 36,403
     - +10.3
     - 0
     - +10.8
     - 0
     - 0
     - 156.82 x 78.57
     - 51.9 routed
   * - 16 ECO
     - run 16's base slice with both ECO patches, in the same make run
     - SIGNOFF PASS (29 checks; sign-off hold +10.7 ps); 40 cells added, 8 removed, 0 moved
     - 36,572
     - +10.3
     - 0
     - +9.6
     - 0
     - 0
     - 156.82 x 78.57
     -
   * - 17
     - ``make signoff RECORD=--record`` from a clean checkout of 39adca8 (worktree moved to a5ef0b2 and 9790c12 for the
       top's views), then the sign-off targets at a444948 on the same folder (``runs/run17.rst``); the context
       port's claim
     - SIGNOFF PASS (28 checks)
     - 36,472
     - +6.3
     - 0
     - +3.8
     - 0
     - 0
     - 156.87 x 78.57
     - 51.8 routed
   * - 17 ECO
     - run 17's base slice with both ECO patches, in the same make runs
     - ECO route stopped: 151 cells added, 113 routing violations left
     -
     -
     -
     -
     -
     - 113
     - 156.87 x 78.57
     -
   * - 18
     - ``make signoff RECORD=--record`` from a clean checkout of 6d37eaf (worktree moved to 11583de, ECO routing
       only) (``runs/run18.rst``); the same RTL as run 17
     - SIGNOFF PASS (28 checks); run 17's database
     - 36,472
     - +6.3
     - 0
     - +3.8
     - 0
     - 0
     - 156.87 x 78.57
     - 51.8 routed
   * - 18 ECO
     - run 18's base slice with both ECO patches, ``make eco-slice-signoff`` at 3c304a1 on a copy of the base
     - ECO route stopped: 151 cells added, 116 violations after the first round and after the full route in the
       same session
     -
     -
     -
     -
     -
     - 116
     - 156.87 x 78.57
     -
   * - 19
     - ``make signoff RECORD=--record`` from a clean checkout of 2c0b552 (``runs/run19.rst``); the same RTL as runs
       17 and 18
     - SIGNOFF PASS (28 checks); run 17's database
     - 36,472
     - +6.3
     - 0
     - +3.8
     - 0
     - 0
     - 156.87 x 78.57
     - 51.8 routed
   * - 19 ECO
     - run 19's base slice with both ECO patches, in the same make run
     - routed clean by the full route in a session of its own (116 violations after the first round); sign-off
       FAIL: equiv (``diagonal_fits_s16``), rtl (106 registers of ``u_mul_5``), slack (hold -0.3 ps at FF)
     - 37,157
     - +9.0
     - 0
     - -0.3
     - 0
     - 0
     - 156.87 x 78.57
     - routed
   * - 20
     - run 19's slice, its sign-off again in run 19's folder (``runs/run20.rst``)
     - SIGNOFF PASS (28 checks); run 17's database
     - 36,472
     - +6.3
     - 0
     - +3.8
     - 0
     - 0
     - 156.87 x 78.57
     - 51.8 routed
   * - 20 ECO
     - run 19's base slice with both ECO patches, the patch's matches proved (b8d1365), by the recipe commands
     - 152-cell patch proved at all 21 changed endpoints; 100 violations after the first round, full route clean;
       closure with 3 flops to RVT for hold (4d7ad1a); SIGNOFF PASS (29 checks)
     - 37,157
     - +6.3
     - 0
     - +5.1
     - 0
     - 0
     - 156.87 x 78.57
     - routed

.. list-table:: Top runs
   :header-rows: 1

   * - run
     - slice views
     - stage reached
     - own cells
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - core um
     - util %
   * - T1
     - slice run 1, placed
     - placement
     - 30,234
     - -340.4
     - -543,362
     - +11.1
     -
     -
     - 511.54 x 341.01
     - 61.6
   * - T2
     - slice run 5, placed
     - placement
     - 30,242
     - -1.1
     - -9.8
     - +10.1
     -
     -
     - 511.54 x 341.01
     - 61.6
   * - T3
     - slice run 8, routed
     - GDS, sign-off (FAIL)
     - 30,218
     - +19.4
     - 0
     - -15.1
     - 0
     - 0
     - 511.54 x 341.01
     - 62.2
   * - T4
     - slice run 9, clean ``make signoff`` at 8b3d134
     - GDS, sign-off (FAIL)
     - 30,218
     - +31.8
     - 0
     - -17.1
     - 0
     - 0
     - 511.54 x 341.01
     - 62.2
   * - T5
     - slice run 9, views with the SDC's derates
     - clock tree, balanced on global routes
     - 30,218
     - -194.9 (scan_en, trial route)
     - -57,192
     - +5.5
     -
     -
     - 511.54 x 341.01
     -
   * - T6
     - slice run 9; scan output budget, slew and hold margins, closure hold stage
     - GDS, sign-off (FAIL)
     - 30,218
     - +6.3
     - 0
     - +2.6
     - 0
     - 0
     - 511.54 x 341.01
     - 62.6
   * - T8
     - slice run 10 (``runs/run10-t8.rst``)
     - GDS, sign-off (FAIL: slack, levels)
     - 30,218
     - -4.8
     - -4.8
     - -6.6
     - 0
     - 0
     - 511.54 x 341.01
     -
   * - T9
     - slice run 11, views over input slew (``runs/run11-t9.rst``)
     - GDS, closure by hand at 4b3ab87's script, sign-off
     - 30,218
     - -15.7
     - -27.3
     - +21.9
     - 0
     - 0
     - 511.54 x 341.01
     - 63.0 routed
   * - T10a
     - slice run 12, views with output load limits; broadcast registers in the spine (``runs/run12-t10.rst``)
     - clock tree stage stopped in hold repair (RSZ-0060)
     - 30,218
     - +4.0 (placement)
     - 0
     - +9.5 (placement)
     -
     -
     - 511.54 x 341.01
     -
   * - T10b
     - slice run 12, T9's views; broadcast registers in the spine
     - clock tree stage stopped in hold repair (RSZ-0060)
     - 30,218
     - +4.0 (placement)
     - 0
     - +9.5 (placement)
     -
     -
     - 511.54 x 341.01
     -
   * - T11a, T11b
     - slice run 12, T9's views; T10d's placement (``runs/run13-t11.rst``)
     - clock tree stage stopped on script faults (1b83a59, b354bd2)
     - 30,218
     -
     -
     -
     -
     -
     - 511.54 x 341.01
     -
   * - T11c, T11d
     - same
     - route stage stopped by hand in the hold repair on global routes (8,142 and 8,109 endpoints)
     - 30,218
     - -27.9, -12.1 (global routes)
     -
     -
     -
     -
     - 511.54 x 341.01
     -
   * - T11f
     - same
     - detailed routing, stopped by hand once T11g had passed it
     - 30,218
     -
     -
     -
     -
     -
     - 511.54 x 341.01
     -
   * - T11g
     - same; clock tree of T11f, route stage of a854faa
     - GDS, closure by hand at a854faa, flat checks, sign-off
     - 30,218
     - +13.1
     - 0
     - +12.5
     - 0
     - 0
     - 511.54 x 341.01
     - 63.0 routed
   * - T12
     - run 12's; T10d's placement
     - clock tree stage at 6c0b031 (split trim buffers at their registers' centre, BUFx8 above 8 registers), by
       hand; the same database as run 14's
     - 30,218
     -
     -
     -
     -
     -
     - 511.54 x 341.01
     -
   * - run 14
     - run 14's, in the same make run
     - GDS, closure with the slew repair on extracted parasitics (4 buffers), sign-off, own checks
       (``runs/run14-t12.rst``)
     - 30,218
     - +5.5
     - 0
     - +24.8
     - 0
     - 0
     - 511.54 x 341.01
     - 63.0 routed
   * - T13
     - run 14's closed top, by hand
     - closure_hold with the core outputs held against the whole design's mean clock arrival (29 buffers), route on
       4 threads, flat checks func/ff and func/ss (``runs/run15.rst``)
     - 30,218
     - +5.5
     - 0
     - +24.8
     - 0
     - 0
     - 511.54 x 341.01
     - 63.0 routed
   * - run 15
     - run 15's, in the same make run
     - GDS, closure with T13 (30 hold and 4 slew buffers), sign-off (SIGNOFF PASS, 29 checks), own checks, hand-off
     - 30,218
     - +5.5
     - 0
     - +24.8
     - 0
     - 0
     - 511.54 x 341.01
     - 63.0 routed
   * - run 15 ECO
     - run 15's base top with the ECO slice, in the same make run
     - ECO stage (nothing added), sign-off (SIGNOFF PASS, 30 checks), own checks, hand-off
     - 30,218
     - +5.4
     - 0
     - +24.8
     - 0
     - 0
     - 511.54 x 341.01
     - 63.0 routed
   * - run 16
     - run 16's, in the same make run
     - GDS, closure with T13 (30 hold and 4 slew buffers), sign-off (SIGNOFF PASS, 29 checks), own checks, hand-off;
       every database the same file as run 15's, the typical view with the arcs into the slices
     - 30,218
     - +5.5
     - 0
     - +24.8
     - 0
     - 0
     - 511.54 x 341.01
     - 63.0 routed
   * - run 16 ECO
     - run 16's base top with the ECO slice, in the same make run
     - ECO stage (nothing added), sign-off (SIGNOFF PASS, 30 checks), own checks, hand-off
     - 30,218
     - +5.4
     - 0
     - +24.8
     - 0
     - 0
     - 511.54 x 341.01
     - 63.0 routed
   * - run 17
     - run 17's, in the same make runs
     - closure (flow setup WNS and hold at its end); closure_hold stopped with 132 routing violations around the
       wires of ``net7`` and ``net8`` after its 10 slew buffers
     - 30,226
     - +18.0
     - 0
     - +26.4
     - 0
     - 132
     - 511.54 x 341.01
     - 63.0 routed
   * - run 18
     - run 18's, in the same make run; its closure again at f3f3d0f on a copy of the routed top
     - closure at 6d37eaf: sign-off's slack failed by 3.0 ps at one slice input (flow: +4.9 ps); closure at
       f3f3d0f (no slew repeater or hold buffer after routing): SIGNOFF PASS (29 checks), sign-off setup +15.8 ps
     - 30,218
     - +21.7
     - 0
     - +24.8
     - 0
     - 0
     - 511.54 x 341.01
     - routed
   * - run 19
     - run 19's, in the same make run at 2c0b552; its closure again at af33fcd and 8286a24 in the same folder
       (``runs/run19.rst``)
     - 2c0b552: sign-off's crossings failed (scan_out[18] on a synchronizer's first stage); af33fcd (chain end
       moved, 2 slew buffers after routing): structure failed (two drivers of scan_out[18] in the netlist);
       8286a24: the port's old net renamed; structure and crossings pass, lvs fails on ``_00068_``, which
       the hold stage had left without a wire
     - 30,218
     - +13.2
     - 0
     - +32.5
     - 0
     - 0
     - 511.54 x 341.01
     - routed
   * - run 20
     - run 19's, the closure again from run 19's route by the recipe commands (``runs/run20.rst``)
     - closure, chain end moved, hold stage (2 slew buffers, ``_00068_`` left open and then routed alone in a
       session of its own, 67e92ea): SIGNOFF PASS (29 checks), sign-off setup +13.2 ps, hold +32.5 ps; flat FF
       hold -0.6 ps at ``tap_data[15]``
     - 30,218
     - +13.2
     - 0
     - +32.5
     - 0
     - 0
     - 511.54 x 341.01
     - routed
   * - run 20 ECO
     - run 20's base top with run 20's ECO slice, by the recipe commands
     - ECO stage (nothing added): SIGNOFF PASS (30 checks), sign-off setup +10.3 ps, hold +23.3 ps; flat FF hold
       -3.1 ps at ``tap_data[15]``
     - 30,218
     - +13.2
     - 0
     - +32.5
     - 0
     - 0
     - 511.54 x 341.01
     - routed
   * - run 21
     - run 20's, its hold stage again at a11f2ac on a copy of the folder (``runs/run21.rst``)
     - core outputs held 5 ps beyond the estimate: 12 hold buffers, 24 nets routed, 0 violations; SIGNOFF PASS (29
       checks), sign-off setup +13.2 ps, hold +32.5 ps; flat timing met in both modes (func FF hold +3.8 ps)
     - 30,218
     - +13.2
     - 0
     - +32.5
     - 0
     - 0
     - 511.54 x 341.01
     - routed
   * - run 21 ECO
     - run 21's base top with run 20's ECO slice, by the recipe commands
     - ECO stage (nothing added): SIGNOFF PASS (30 checks), sign-off setup +10.3 ps, hold +23.3 ps; flat timing
       met in both modes (func FF hold +1.5 ps)
     - 30,218
     - +13.2
     - 0
     - +32.5
     - 0
     - 0
     - 511.54 x 341.01
     - routed
   * - run 22
     - 2d75c8e from an empty folder, slices at a2102c8 (same inputs); test_mode tree within 100 um a net
       (``runs/run22.rst``)
     - closure at SS setup +1.1 ps, hold +55.0 ps; the hold stage stopped in detailed routing (DRT-0626, no guide
       after an upsized driver); the tree's slew at most 81.6 ps on the route stage's SPEF; no sign-off
     - 30,218
     - +1.1
     - 0
     - +55.0
     -
     -
     - 511.54 x 341.01
     - closure
   * - run 23
     - run 22's, the top's closure from run 22's route at c680053 and 2fc3ada (``runs/run23.rst``)
     - hold stage: 2 slew repeaters, 1 M2 short left by its rounds, full route (setup -31.2 ps); closure again
       after it: setup +14.1 ps, hold +26.8 ps; SIGNOFF PASS (29 checks), sign-off setup +2.2 ps, hold +21.2 ps,
       worst data slew 307.9 ps; ``test_mode`` tree at most 82.1 ps
     - 30,218
     - +2.2
     - 0
     - +21.2
     - 0
     - 0
     - 511.54 x 341.01
     - routed
   * - run 23 ECO
     - run 23's base top with run 22's ECO slice, by the recipe commands
     - ECO stage (nothing added): SIGNOFF PASS (30 checks), sign-off setup +8.2 ps, hold +21.2 ps, worst data
       slew 307.9 ps
     - 30,218
     - +8.2
     - 0
     - +21.2
     - 0
     - 0
     - 511.54 x 341.01
     - routed

Run 3 repeated run 2 with the same settings and gave the same figures to the last digit. Runs 5 and T2 were made
from a clean checkout of commit ebcbb28 in a build folder of their own.

Records
=======

- ``first-synthesis.rst``: cell counts at both update intervals and the choice of the default.
- ``slice-placement.rst``: the multiplier structure that set the slice's placed timing.
- ``slice-clock-tree.rst``: the slice's clock tree and global route.
- ``slice-routed.rst``: the first routed slice and its sign-off run.
- ``top-placement.rst``: the first placements of the top and the context-port fix.
- ``slice-closure.rst``: slice run 8, its closure by threshold-voltage swaps and its sign-off (SIGNOFF PASS).
- ``top-clock-tree.rst``: five structures tried for the top's clock tree against the slices' views.
- ``top-routed.rst``: the first routed top (T3), its sign-off run and the flat timing across both levels.
- ``rebuild.rst``: the clean rebuild of both levels (slice run 9, T4), its sign-off and the fixes that followed (T5).
- ``top-t6.rst``: the first routed top with the T5 fixes, its sign-off, the hold stage and the GRT-0228 trial.
- ``run10-t8.rst``: slice run 10 and top run T8, the S7 reserve, the port pass and the ECO slice's routing tries.
- ``run11-t9.rst``: slice run 11 (SIGNOFF PASS), views over input slew, T9 and its flat checks, and new cells
  in sparse rows for the ECO.
- ``run12-t10.rst``: slice run 12 from an empty folder (SIGNOFF PASS), the broadcast registers moved into the
  spine, the top's hold repair after the clock tree (T10a, T10b), T10, and a relocation trial for the ECO's shorts.
- ``run13-t11.rst``: slice run 13 from an empty folder (SIGNOFF PASS), the top's clock balanced on global routes
  for both corners, its hold repair (T11a to T11g), T11g's routed top and flat checks, and two ECO trials.
- ``run14-t12.rst``: run 14, both levels through one ``make signoff``, the fixes of T11g's two slew misses (T12),
  and the ECO slice on run 14's base.
- ``run15.rst``: run 15, both revisions of both levels through one ``make signoff`` (its worktree moved twice; run 16
  repeated it at one commit for release 1.0), the core outputs
  held against the whole design's clock (T13), and the ECO revision on run 14's base.
- ``run16.rst``: run 16, release 1.0: both revisions of both levels through one ``make signoff`` from a clean
  checkout of 8be0e9d, left alone to its end; every database equal to run 15's.
- ``run17.rst``: run 17, the context port's claim and the top's views with OCV: the slice passes sign-off, the top
  stops in its hold stage's routing and the ECO slice in its route.
- ``run18.rst``: run 18, the same RTL after the causes of run 17's stops were found: the slice passes sign-off,
  the top routes with no repair after routing and passes sign-off with 15 ps of closure margin, and the ECO
  slice's router repeats its first violations within one session.
- ``run19.rst``: run 19, the routing's last resort in a session of its own and views at the derated
  measurement: the slice passes sign-off, the ECO slice routes clean but fails equivalence, the top's chain end
  on a synchronizer's first stage and its mend after routing.
- ``run20.rst``: run 20, the top's closure again from run 19's route and the ECO revision on it, by the recipe
  commands in run 19's folder: the ECO patch's matches proved, the ECO closure's hold, the top's open net routed
  alone; all four configurations pass sign-off, the flat FF hold misses by 0.6 ps at ``tap_data[15]``.
- ``run21.rst``: run 21, the core outputs held 5 ps beyond the estimate of the mean clock: both tops pass sign-off
  again and flat timing is met in both revisions.
- ``run22.rst``: run 22, the test_mode tree built again with every net within 100 um of its driver, from an empty
  folder: both slices pass sign-off with run 20's figures; the top's hold stage stopped on an upsized driver's
  nets without a guide, and no top was signed off.
- ``run23.rst``: run 23, the top closed with the test_mode tree of 2d75c8e on run 22's folder: repeaters on two
  wire-bound nets, the full route of the hold stage and the closure's swaps after it; both tops pass sign-off.
