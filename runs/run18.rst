=====================================================================
Run 18: the context port's claim and the top's views with OCV, laid out
=====================================================================

Run 18 lays out the RTL and views of run 17 again; its base revision passes sign-off at both levels, after four changes to the flow that run 17's stops called for.
Its base revision comes from one ``make signoff``; its ECO revision was built again beside it on a copy of run 18's
base slice, at a later commit that changes the ECO slice's stage only.

Causes found in run 17
======================

Trials on run 17's databases in ``/var/cache/npa/exp`` found three causes.

1. The top's slew misses come from the estimate. On run 17's routed top (``final.odb``, before the closure), the
   flow's extraction gave long nets 1.35 times the wire capacitance of the global-route estimate, and their far
   ends 1.4 to 1.7 times its slew (``report_net`` and the slew at each pin, both sessions on the same database)::

       net                     wire cap extracted / estimated   slew at the far end extracted / estimated
       net6563 (72 um)         19.14 / 14.03 fF                 319.4 / 232.9 ps (output6625/A, tap_data[240])
       ctx_out_data[3]5362     29.20 / 21.64 fF                 358.8 / 209.9 ps (output6385/A, 138 um)
       net6263 (ctx_in_data)   -                                348.7 / 236.7 ps (u_ctx_in_fifo D pins)

   The repair on global routes kept 20% of margin under the 320 ps limit, so these nets passed it and came out
   over the hold stage's 288 ps target after routing. The hold stage's repeaters then split them into new nets
   that had to be routed among routed ones.

2. The ECO routing's last resort was no full route. The incremental global route gives guides only to the nets
   that it routes again, and the detailed router routes only nets that have a guide. Run 17's full route of the
   ECO slice, after every wire was destroyed, read 12,640 guides and routed 9.7 mm of the slice's 232 mm; the
   top's did the same, so its last report timed mostly unrouted nets. With every net routed globally after the
   wires are destroyed, the same ECO slice read 395,111 guides and routed clean in 1,552 s.

3. The detailed router keeps every net that has wires and routes only the others. A violation between a new wire
   and an old one stays unless the old one is routed again too. Rounds that destroyed the wires of the named nets
   left the same violations on the same nets twice, on the ECO slice (113) and on the closed top (111), also once
   a global route had given those nets new guides.

On the same databases:

- Stronger drivers (BUFx2 to BUFx3 or BUFx4f, INVx1 to INVx2, in SLVT) met the 288 ps target on every slew net of
  the closed top, on its extracted parasitics. Routing the nets of all 13 upsized drivers again, among them two
  setup-limited nets and the ``test_mode`` port tree, left 111 violations on those three long nets.
- The ECO slice's S16 compare (``u_datapath.diagonal_fits_s16``) went from -38.2 ps to +56.5 ps on placement
  estimates when the cells of its paths moved to SLVT before their sizes (sizes alone: -15.2 ps). Four of its new
  cells came from the ECO synthesis in RVT or LVT.
- After the full route of the ECO slice (setup -56.0 ps at SS on the S16 compare, -12.4 ps on multiplier paths
  that the base closure had met; hold +0.2 ps at FF), the base's closure swapped 14 cells and gave setup +21.6 ps
  and hold +1.9 ps.
- The route stage with the new repair, on run 17's clock-tree top, routed with 0 violations; on its extraction no
  standard-cell pin but one on the ``test_mode`` port tree, which case analysis holds in both modes, was over
  288 ps. Its closure met setup with +2.1 ps at SS and hold with +25.0 ps at FF, and the hold stage found nothing
  to add.

Changes
=======

- 6d37eaf: the top's repair on global routes reads 1.35 times the platform's layer capacitance for its electrical
  repair (``route_slew_cap_scale``) and the platform's again for the timing repairs; the hold stage tries a
  stronger driver before a repeater and leaves nets under case analysis alone; each ECO routing round routes
  globally again, and the last resort routes every net globally before the full detailed route; the ECO slice
  moves the cells of a short new path to SLVT first.
- 11583de: from the third routing round on, the wires of every net of at most 40 um with a pin within 1 um and
  then 3 um of a remaining violation are destroyed too.
- e72cccb: the routed ECO slice takes the base's closure (threshold swaps on extracted parasitics), without the S7
  reserve, which is a budget of the base revision.
- 3c304a1: where its first routing round leaves violations, the ECO slice is routed in full at once.
- cae2568: the view-against-flat report's table pattern no longer unbalances its procedure (it stopped at its
  first arc).

Invocations
===========

1. Base: ``make signoff RECORD=--record`` from a clean checkout of 6d37eaf in ``/work/r18`` with an empty build
   folder (``/var/cache/npa/r18``, 15 cores, 47 GB), started at 20:57. Trials ran beside it until 00:30, so its
   stage times are longer than run 17's.

   - At 22:10 the worktree moved to 11583de, which changes ``flow/eco_route.tcl`` alone. The file is read by the
     ECO slice's stage and the top's hold stage, neither of which had started.
   - At 23:40 the ECO slice's stage of this invocation was stopped in its second routing round, because e72cccb
     and 3c304a1 change that stage. The ECO revision of run 18 is invocation 2's. At 00:54 the ECO top's target
     of this invocation began to build the ECO slice again, and that stage was stopped too.
   - The top's sign-off failed its slack check (below). The invocation was stopped at 01:37, in that sign-off's
     remaining groups, before its own checks and hand-off.

2. ECO revision: ``make eco-slice-signoff ECO_THREADS=6 RECORD=--record`` from a clean checkout of 3c304a1 in
   ``/work/r18eco`` (build ``/var/cache/npa/r18eco``), started at 23:40 on a copy of invocation 1's base slice
   folder (``cp -a``; ``closed.odb`` MD5 d644ff27..., run 17's). It stopped at 01:09 in the ECO slice's stage
   (below).

3. Top closure again: at f3f3d0f in ``/work/r18b`` (build ``/var/cache/npa/r18b``), on copies of invocation 1's
   base slice folder and routed top (``final.*``), the top's closure, hold stage and three view sessions run with
   the commands of their make recipes, started at 01:37. The settings file that f3f3d0f changes is an input of
   every stage of the top, so make would have built the top again from synthesis; the route's inputs are the
   same as in invocation 1 but for that setting, which only the closure reads.

Results
=======

The base slice is run 17's database (MD5 of ``final.odb`` 55816a17... and ``closed.odb`` d644ff27... in both
runs), and so is the top up to its clock tree (``synth.v``, ``place.odb``, ``cts.odb``)::

    slice:  synth 82 s, floorplan 30 s, global_place 191 s, place 75 s, cts 156 s, route 3723 s, closure 177 s,
            closure_clock 1009 s, abstract 69 + 58 + 50 s
    SIGNOFF PASS npa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      synth_cells=36472 power_mw=23.922 setup_slack_ns=0.006294 hold_slack_ns=0.003821

The top's route, with 0 routing violations::

    top:    synth 26 s, floorplan 78 s, global_place 635 s, place 298 s, cts 2139 s, route 4391 s
    route:  setup WNS 7.1 ps, TNS 0.0 ps at SS; hold WNS 12.3 ps at FF

The closure at 6d37eaf swapped 37 cells and the hold stage found nothing to add, so the closed top is the
closure's database, with no routing after the route stage::

    closure: setup WNS 4.9 ps, TNS 0.0 ps at SS; hold WNS 24.8 ps at FF
    clock:   5510 sinks, insertion 472.5 to 548.2 ps and skew 75.8 ps at SS, skew 87.5 ps at FF
    closure hold: no hold miss on the closed database (worst 24.8 ps), no buffer added

Sign-off of that top failed one check::

    FAIL  slack        29 of 30 items passed, 1724 s
          fail setup/func/SS: -0.002992 ns (at least 0), u_ctx_engine.words[20]$_DFFE_PP_/QN to
          g_slice[3].u_slice/ctx_req_wdata[20]; 1 of 13179 endpoints miss, by 0.002992 ns in all

The path runs through three RVT hold buffers, four more cells and a BUFx2 that drives 32.4 fF into the slice pin
(236 ps of slew there, and a setup arc of 239 ps at that slew). The flow's closure had left it at +4.9 ps, inside
its 5 ps margin; sign-off's extraction reads it 7.9 ps worse. Until it stopped, the sign-off had also passed
size, design, structure, equiv, bench, coverage, gatesim, crossings, mutants, lvs, rtl, electrical, parasitics,
corners and placement.

ECO slice (invocation 2): 151 cells added, and the SLVT swaps on its new paths::

    eco: round 1 left 116 violations
    eco: 116 violations left, wires of all 44611 routed signal nets destroyed, full global and detailed route
    [INFO DRT-0157] Number of guides:     394888
    [INFO DRT-0199]   Number of violations = 13851.   (iteration 0; 116 from iteration 5 to 63)
    Error: eco_slice.tcl, 251 116 routing violations remain

The full route routed every net (233.7 mm at its first iteration) and ended with the same 98 marker boxes as
the first round, box for box; 74 of them are also boxes of run 17's ECO slice. A full route of run 17's ECO,
on the same base, in a session of its own, routed clean. So the detailed router, called again in one session,
keeps its view of the design from the call before, and no round or full route in that session can clear what
the first left.

A full route of run 18's ECO slice (its ``final.odb``, every wire destroyed, every net routed globally) in a
session of its own read the same 394,888 guides and routed clean, where the same full route in the stage's session
had stopped at 116::

    exp: detailed route 2689 s, violations 0
    timing: setup WNS -15.8 ps, TNS -171.9 ps at SS; hold WNS -0.3 ps at FF   (before any closure)

That database is a trial's, outside the flow, and no closure, sign-off or ECO top was run on it.

Top closure again (invocation 3, f3f3d0f)
=========================================

With 15 ps of margin and the hold buffers kept out, the closure swapped 54 cells (37 before), and the hold stage
again found nothing to add::

    closure: setup WNS 21.7 ps, TNS 0.0 ps at SS; hold WNS 24.8 ps at FF
    clock:   5510 sinks, insertion 472.5 to 548.2 ps and skew 75.8 ps at SS
    closure hold: no hold miss on the closed database (worst 24.8 ps), no buffer added
    stages:  closure, closure_hold, abstract 127 + 97 + 95 s

The own checks (``make check-own``, started at 01:59 beside the sign-off) pass but the flat clock skew at FF::

    PASS flat timing func/ss: setup WNS 6.1 ps (TNS 0.0 ps), hold WNS 23.9 ps, 45065 clock sinks
    PASS flat timing func/ff: setup WNS 228.5 ps (TNS 0.0 ps), hold WNS 3.8 ps, 45065 clock sinks
    PASS flat timing shift/ss: setup WNS 329.0 ps (TNS 0.0 ps), hold WNS 23.9 ps, 45065 clock sinks
    PASS flat timing shift/ff: setup WNS 581.7 ps (TNS 0.0 ps), hold WNS 3.8 ps, 45065 clock sinks
    PASS clock flat clk_core (SS): 44566 sinks, insertion 479.7 to 559.4 ps, skew 79.7 ps
    FAIL clock flat clk_core (FF): 44566 sinks, insertion 294.4 to 401.0 ps, skew 106.6 ps (limit 100 ps)
    PASS clock flat clk_fab: skew 19.2 ps at SS, 22.9 ps at FF
    PASS slvt slice: 10.19% SLVT (4524 of 44381); slvt top: 6.47% SLVT (3933 of 60753)
    PASS outline, fourstate, scan shift (slice 2 chains, top 20 chains), stage slack (S7 reserve 311.3 ps at SS),
         mutant proofs pi_clamp and issue_wait

The flat skew at FF is 106.6 ps against release 1.0's 120.3 ps, still over its 100 ps limit (``signoff/pending``).

The top's sign-off on this closed top (``signoff run signoff/npa_top.toml -j 9 --record``, started at 01:59,
ended at 03:15)::

    SIGNOFF PASS npa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      power_mw=201.55 setup_slack_ns=0.015764 hold_slack_ns=0.024843 synth_cells=30218

``runs/signoff.csv`` holds run 18's rows of the base slice and the base top; its ECO rows are release 1.0's.

Views against the flat layout
=============================

``make view-flat`` (cae2568) on run 18's closed top of invocation 3 gives, view and flat timing of the same layout,
each arc at the SDC's 4 fF load and 0 ps of input slew::

    slow view, SS
    arc smp_data[0]      clk_core setup_rising  rise view   -102.48 ps  flat   -102.48 ps  view - flat   -0.00 ps
    arc smp_data[0]      clk_core hold_rising   rise view    219.45 ps  flat    219.45 ps  view - flat    0.00 ps
    arc tap_data[0]      clk_core rising_edge   rise view    681.92 ps  flat    685.42 ps  view - flat   -3.50 ps
    arc ctx_in_data[0]   clk_fab  setup_rising  rise view     22.81 ps  flat     22.81 ps  view - flat   -0.00 ps
    arc ctx_in_data[0]   clk_fab  hold_rising   rise view     41.47 ps  flat     41.47 ps  view - flat    0.00 ps
    arc ctx_out_data[0]  clk_fab  rising_edge   rise view    429.76 ps  flat    431.73 ps  view - flat   -1.98 ps
    typical view, TT
    arc smp_data[0]      clk_core setup_rising  rise view   -100.69 ps  flat   -100.69 ps  view - flat    0.00 ps
    arc smp_data[0]      clk_core hold_rising   rise view    183.66 ps  flat    183.66 ps  view - flat   -0.00 ps
    arc tap_data[0]      clk_core rising_edge   rise view    489.97 ps  flat    492.37 ps  view - flat   -2.39 ps
    arc ctx_in_data[0]   clk_fab  setup_rising  rise view      7.62 ps  flat      7.62 ps  view - flat   -0.00 ps
    arc ctx_in_data[0]   clk_fab  hold_rising   rise view     37.22 ps  flat     37.22 ps  view - flat   -0.00 ps
    arc ctx_out_data[0]  clk_fab  rising_edge   rise view    325.00 ps  flat    326.38 ps  view - flat   -1.38 ps
    fast view, FF
    arc smp_data[0]      clk_core setup_rising  rise view   -101.45 ps  flat   -101.45 ps  view - flat    0.00 ps
    arc smp_data[0]      clk_core hold_rising   rise view    165.53 ps  flat    165.53 ps  view - flat    0.00 ps
    arc tap_data[0]      clk_core rising_edge   rise view    346.04 ps  flat    336.21 ps  view - flat    9.83 ps
    arc ctx_in_data[0]   clk_fab  setup_rising  rise view      0.35 ps  flat      0.35 ps  view - flat    0.00 ps
    arc ctx_in_data[0]   clk_fab  hold_rising   rise view     34.87 ps  flat     34.87 ps  view - flat    0.00 ps
    arc ctx_out_data[0]  clk_fab  rising_edge   rise view    239.62 ps  flat    231.75 ps  view - flat    7.87 ps

The trial top of the same flow (run 17's clock-tree top, ``/var/cache/npa/exp/top2``) gave the same differences
to 0.2 ps. The check arcs agree to the hundredth of a picosecond. The clock-to-output arcs do not: at SS and TT
the view is 1.4 to 3.5 ps early, and at FF it is 7.9 to 9.8 ps late, which is optimistic for hold at the receiver
by as much. The delay arcs are written as ``write_timing_model``'s table moved by the change that the derates make
at the SDC's load; that the table's own value at FF lies above the plain minimum at that load is read from these
figures, and its cause has not been examined. The views' check of their clock tree paths against the model
passed at all three corners on this closed top.

Not run or not checked
======================

- A ``make signoff`` from a clean checkout of the last commit, left alone to its end: invocation 1 moved once, lost
  its ECO revision to invocation 2 and its closure to invocation 3.
- The ECO slice's closure, views and sign-off, the ECO top, and the ECO revision's own checks.
- ``make pin-table-check``.
