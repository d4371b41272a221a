=========================================================
Run 16: release 1.0, one make signoff at a single commit
=========================================================

Run 16 is ``make signoff RECORD=--record`` from a clean checkout of commit 8be0e9d in a worktree of its own, with
an empty build folder (``/var/cache/npa/r16``, 15 cores, 47 GB), started at 19:42 and left alone until it ended.
No file of the worktree changed during the run: the sign-off command rewrote ``runs/signoff.csv`` with
``--record`` (last at 23:38), with the figures that 8be0e9d already holds, and ``git status`` shows no change after
it. The run ended at 23:55 with make's failure for the one own check that misses (below). It is the run of
release 1.0.

8be0e9d differs from the files that run 15 ran on (43385e1) only in the top's settings, which now name the
slice's typical view at TT, and in records and documents. The settings are an input of every stage of the top, so
the top was rebuilt from synthesis.

Stage times (``runs.log`` of each level)::

    slice:     synth 77 s, floorplan 31 s, global_place 163 s, place 90 s, cts 169 s, route 2161 s, closure 137 s,
               closure_clock 595 s, abstract 89 + 90 + 89 s
    top:       synth 26 s, floorplan 39 s, global_place 230 s, place 109 s, cts 1043 s, route 2613 s, closure 506 s,
               closure_hold 1398 s, abstract 50 + 39 + 39 s
    ECO slice: synth 83 s, eco 778 s, abstract 93 + 91 + 89 s (beside the top's placement and clock tree)
    ECO top:   synth 27 s, eco 367 s, abstract 51 + 42 + 41 s (beside the top's sign-off)

Repeatability
=============

Every database that run 15 also wrote is the same file in run 16 (MD5 of ``closed.odb``): the base slice, the ECO
slice, the slice's views at all three corners, the top's clock tree database and the closed top. The flow's
figures are therefore run 15's to the last digit::

    top route:   setup WNS -8.1 ps at SS; hold WNS 17.5 ps at FF
    top closure: setup WNS 14.7 ps at SS; hold WNS 24.3 ps at FF
    closure hold: clk_core at FF: whole design's mean 310.6 ps (estimate), reference
      g_slice[6].u_counters.g_track[2].g_kind[2].stored[0]$_DFF_P_/CLK at 268.8 ps
    closure hold: core outputs' hold repaired 41.8 ps after the SDC's reference
    closure hold: 4 slew buffers; 30 hold buffers; 68 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    timing: setup WNS 5.5 ps, TNS 0.0 ps at SS; hold WNS 24.8 ps at FF
    clock: 5510 sinks, insertion 483.8 to 554.0 ps and skew 70.2 ps at SS, skew 101.1 ps at FF

The one file that differs is the top's typical Liberty view, which the new settings time against the slice's
typical view: it now has the setup and hold arcs of ``scan_in[0]`` to ``scan_in[15]`` into the slices, as its slow
and fast views do. Counted as ``timing ()`` groups in the Liberty file, each of the three views of run 16 has 994, and
run 15's typical view had 962, 32 fewer (16 pins, setup and hold). Run 15's record gives 990 for a full view; counted as here,
run 15's slow and fast views have 994 as well.

Sign-off
========

All four configurations pass, with the figures of run 15 to the last digit. Summary lines and figures of
``build/make.log``::

    SIGNOFF PASS npa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      power_mw=23.938 setup_slack_ns=0.010322 hold_slack_ns=0.010803 synth_cells=36403
    SIGNOFF PASS npa_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      power_mw=23.943 setup_slack_ns=0.010301 hold_slack_ns=0.010691 synth_cells=36572
    SIGNOFF PASS npa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      power_mw=201.74 setup_slack_ns=0.005485 hold_slack_ns=0.026337 synth_cells=30218
    SIGNOFF PASS npa_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
      power_mw=201.78 setup_slack_ns=0.005381 hold_slack_ns=0.026337 synth_cells=30218

Items of the top's report (``report.json``)::

    ir      drop/VDD 1.932 % (at most 2), 13.5 mV at g_slice[0].u_slice; drop/VSS 1.888 %
    clocks  port_skew/func/SS/clk_core 0.045732 ns (at most 0.05), 0 of 579 port registers over
            slew/func/TT 34.519 ps (at most 60); port_skew/func/TT/clk_core 0.030073 ns; FF 0.025604 ns

The ECO revision against the base::

    npa_slice_eco frozen  clock_tree, pins, pin_order, outline: 0 changes
    npa_slice_eco goals   cells_added 40 (at most 300), cells_moved 0 (at most 1000)
    npa_top_eco   frozen  clock_tree, pins, pin_order, outline: 0 changes
    npa_top_eco   goals   cells_added 0 (at most 100)

Own checks
==========

``make check-own`` (base) and ``make eco-check`` (ECO revision), condensed from ``build/make.log``::

    base  PASS flat timing func/ss: setup WNS 9.2 ps (TNS 0.0 ps), hold WNS 36.1 ps, 45065 clock sinks
    base  PASS flat timing func/ff: setup WNS 234.2 ps (TNS 0.0 ps), hold WNS 3.7 ps, 45065 clock sinks
    base  PASS flat timing shift/ss: setup WNS 319.4 ps (TNS 0.0 ps), hold WNS 36.1 ps, 45065 clock sinks
    base  PASS flat timing shift/ff: setup WNS 567.1 ps (TNS 0.0 ps), hold WNS 10.8 ps, 45065 clock sinks
    base  PASS clock flat clk_core: 44566 sinks, insertion 483.8 to 566.0 ps, skew 82.2 ps (SS)
    base  FAIL clock flat clk_core: 44566 sinks, insertion 290.9 to 411.2 ps, skew 120.3 ps (FF); latest
          g_slice[7].u_slice/u_datapath.g_variance_pipe[8].held[21]$_DFF_P_/CLK, earliest g_slice[1].tap_word[13]$_DFF_P_/CLK
    base  PASS clock flat clk_fab: 499 sinks, skew 15.8 ps at SS, 17.3 ps at FF
    base  PASS slvt slice: 11.15% SLVT, 4890 of 43840 standard cells; PASS slvt top: 6.72%, 4136 of 61532
    base  PASS outline; PASS fourstate
    base  PASS scan shift slice: 2 chains, the longest of 2440 elements; top: 20 chains, the longest of 2743
    base  PASS stage slack: 19 endpoints, worst setup slack 338.7 ps at SS at u_datapath.fraction_s7[2]$_SDFF_PP0_/D
    base  PASS mutant proof pi_clamp (contract); PASS mutant proof issue_wait (contract)
    base  FAIL check-own: check-clock-flat
    ECO   PASS flat timing func/ss: setup WNS 9.2 ps, hold WNS 35.9 ps, 45081 clock sinks
    ECO   PASS flat timing func/ff: setup WNS 235.4 ps, hold WNS 4.2 ps
    ECO   PASS flat timing shift/ss: setup WNS 319.1 ps, hold WNS 35.9 ps
    ECO   PASS flat timing shift/ff: setup WNS 567.1 ps, hold WNS 10.7 ps
    ECO   PASS clock flat clk_core: 44582 sinks, insertion 483.8 to 566.4 ps, skew 82.6 ps (SS)
    ECO   FAIL clock flat clk_core: 44582 sinks, insertion 290.9 to 413.2 ps, skew 122.3 ps (FF)
    ECO   PASS scan shift slice: 2 chains, the longest of 2441 elements; top: 20 chains, the longest of 2743
    ECO   PASS slvt slice: 11.15% SLVT, 4892 of 43872 standard cells; top 6.72%
    ECO   PASS outline; PASS fourstate
    ECO   FAIL eco-check: eco-clock-flat

The flat clock skew at FF is the one miss, in both revisions, and stands in ``signoff/pending`` (row
``clock_flat``); it is why the make run ends in a failure::

    npa_slice: passed
    npa_top: passed
    npa_slice_eco: passed
    npa_top_eco: passed
    own: did not pass (2)
    own_eco: did not pass (2)
    make: *** [Makefile:222: signoff] Error 1

Hand-off
========

``make handoff``, the make run's last step, wrote all four folders (``build/handoff/{base,eco}/{slice,top}``,
eleven files and ``SHA256SUMS`` each); every stand-alone SDC read back alone (2,341 constraints and 2 clocks at the
top, 815 and 1 at the slice). The hand-off SDC of the base top counts ``clk_core`` from 494.9 ps at SS and 300.4 ps
at FF, and ``clk_fab`` from 185.9 and 121.2 ps, as in run 15. ``make pin-table-check`` on run 16's routed top, run
after the make run in the same worktree::

    PASS pin table: doc/pin_order.rst matches the 772 signal pins of build/top/closed.def (edges, layers, centres)

The layout pictures (``runs/npa_top_closed.png``, ``runs/npa_slice_closed.png``), made from run 16's
``closed.png`` files, are the same images as run 15's.
