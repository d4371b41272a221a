==================================================================
Run 15: both revisions from one make signoff, T13 and the ECO top
==================================================================

T13: the core outputs against the whole design's clock
======================================================

Run 14's flat timing missed hold at FF in mode func by 5.0 ps at 9 ``tap_data`` outputs
(``build/checks/flat/func_ff.log``)::

    tap_data[51] (output)                 326.5  321.5   -5.0 (VIOLATED)
    FAIL flat timing func/ff: setup WNS 234.1 ps (TNS 0.0 ps), hold WNS -5.0 ps, 45065 clock sinks

The path starts at ``g_slice[0].tap_word[51]``, a top register clocked at 257.7 ps, and the SDC's port budget
(``at_mean_arrival``) counts the output's 0 ps of hold outside from the clock pin nearest the mean arrival of
``clk_core`` over its sinks. In the flat run that mean covers the 39,064 registers and macro pins inside the slices
as well: 318.0 ps over all 44,566 sinks (280.1 ps over the top's 5,502 registers, 323.4 ps over the slices'), and
the reference pin was ``g_slice[1].u_slice/u_ctx_port.response_ctx[5]`` at 318.5 ps. In the top's own sign-off each
slice is one clock pin, so the reference is a top register near 278 ps, and the same outputs pass there with about
35 ps to spare. The flat check is the arbiter, so the flow now repairs the core outputs against the whole design's
mean.

``flow/closure_hold.tcl`` estimates that mean at each corner from the top's registers and, for each slice, its clock
pin's arrival plus the middle of its view's clock tree window, weighted by the slice's sink count from its own clock
report (4,883). On run 14's closed top it gave 317.9 ps at FF (flat: 318.0 ps) and 526.2 ps at SS; the SDC's
reference pin lay at 278.1 ps at FF, so the core outputs' minimum output delay is set 39.8 ps earlier (a later hold
requirement) for the hold repair and put back before anything is reported.

The trial ran the new stage on a copy of run 14's closed top, with the route on 4 threads instead of 8, since the
machine's memory did not hold two 8-thread detailed routes beside run 15 (two earlier tries on 8 threads were
stopped by the kernel's out-of-memory killer)::

    closure hold: clk_core at FF: whole design's mean 317.9 ps (estimate), reference
      g_slice[6].u_counters.g_track[2].g_kind[2].stored[0]$_DFF_P_/CLK at 278.1 ps
    closure hold: core outputs' hold repaired 39.8 ps after the SDC's reference
    closure hold: worst hold slack -4.3 ps on the closed database
    closure hold: 29 hold buffers
    closure hold: 58 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    timing: setup WNS 5.5 ps, TNS 0.0 ps at SS; hold WNS 24.8 ps at FF

Flat timing on the trial's database, sessions func/ff and func/ss (``scripts/flat_timing.sh``)::

    PASS flat timing func/ff: setup WNS 234.2 ps (TNS 0.0 ps), hold WNS 4.7 ps, 45065 clock sinks
    PASS flat timing func/ss: setup WNS 9.2 ps (TNS 0.0 ps), hold WNS 36.1 ps, 45065 clock sinks

The worst hold endpoints are now ``tap_data`` outputs at +4.7 to +5.1 ps, the 5 ps margin of the stage's repair less
the estimate's error. The trial's session ended in the layout picture, which needs the offscreen display that make
sets; its database, netlist and parasitics had been written. Commit 796c46b carries the change, and run 15 took it
(below).

The ECO revision on run 14's base
=================================

The ECO slice of 6bb2e3f on run 14's base, with the ECO top built on run 14's closed top
(``make eco-slice-signoff eco-top`` with ``ECO_BASE_SLICE`` and ``ECO_BASE_TOP`` naming run 14's folders):

- ECO slice: the first sign-off run read the patched sources from ``build/eco/tree``, which
  ``eco-slice-signoff`` did not build, and erred in design, bench, gatesim, mutants, coverage, power and IR
  (``there is no file build/eco/tree/rtl/npa_sync.sv``); 9597d09 makes both ECO sign-offs build the tree. Run again
  with ``--record``::

      setup_slack_ns=0.010301 hold_slack_ns=0.010691 power_mw=23.943
      SIGNOFF PASS npa_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- ECO top: ``flow/eco_top.tcl`` found the flag paths from ``spare_out[0]`` at +396.2 ps of setup at SS and
  +86.8 ps of hold at FF, so it added nothing, and the ECO top's database was the base's byte for byte. Its sign-off
  passed 28 checks (setup +5.4 ps at SS, hold +27.6 ps at FF, 201.8 mW) but::

      ERROR frozen       0 of 1 items passed, 52 s
              error run: frozen.start is the final layout itself
      ERROR goals        3 of 4 items passed, 0 s
              error cells_added: this run measured no figure cells_added

  The command refuses to compare a database with an identical copy of itself. c7a4b1b starts the top's [frozen]
  comparison from the base top's DEF, written from the same database; a partial run then gave
  ``PASS frozen 4 of 4 items passed``.
- Own checks of the ECO revision on that base (``make eco-slvt eco-outline eco-fourstate eco-scan-shift``): all
  pass; the ECO slice's longer chain holds 2,441 elements and shifts in full.

Run 15
======

Run 15 is ``make signoff RECORD=--record`` from an empty build folder (``/var/cache/npa/r15``, 15 cores, 47 GB),
started at 13:57 at commit 9597d09, which starts each level of both revisions as soon as what it reads exists. The
worktree moved to 796c46b at 16:24, while the top's route stage ran. The two commits between change
``flow/closure_hold.tcl`` (T13), ``eco/eco.mk`` (the ECO top's start files) and ``signoff/npa_top_eco.toml`` (its
[frozen] start). The first is an input of the top's closure stamp only, which make computed after the move; the
other two are read only by the ECO top's stage and sign-off, which started after it. Every stage therefore ran on
the files of 796c46b, and a run at 796c46b would have the same stamps.

Stage times (``runs.log`` of each level)::

    slice:     synth 95 s, floorplan 41 s, global_place 206 s, place 99 s, cts 190 s, route 2752 s, closure 177 s,
               closure_clock 722 s, abstract 97 + 110 + 117 s
    top:       synth 32 s, floorplan 58 s, global_place 396 s, place 167 s, cts 1440 s, route 3055 s, closure 546 s,
               closure_hold 1553 s, abstract 60 + 43 + 38 s
    ECO slice: synth 107 s, eco 1141 s, abstract 115 + 119 + 122 s (beside the top's placement and clock tree)
    ECO top:   synth 27 s, eco 381 s (beside the top's sign-off)

Status files were written at 15:29 (slice), 15:54 (ECO slice), 18:03 (top), 18:13 (own checks of the base) and
18:20 (ECO top).

Base slice
----------

The same figures as runs 11 to 14, to the last digit::

    setup_slack_ns=0.010322 hold_slack_ns=0.010803 power_mw=23.938
    SIGNOFF PASS npa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Base top
--------

The top's clock tree database equals run 14's (same checksum), and its route and closure stages gave run 14's
figures::

    route:   setup WNS -8.1 ps at SS; hold WNS 17.5 ps at FF
    clock: 5510 sinks, insertion 425.7 to 549.1 ps and skew 123.4 ps at SS, skew 118.2 ps at FF
    closure: setup WNS 14.7 ps at SS; hold WNS 24.3 ps at FF
    clock: 5510 sinks, insertion 476.9 to 544.2 ps and skew 67.3 ps at SS, skew 100.4 ps at FF

``flow/closure_hold.tcl`` with T13::

    closure hold: clk_core at FF: whole design's mean 310.6 ps (estimate), reference
      g_slice[6].u_counters.g_track[2].g_kind[2].stored[0]$_DFF_P_/CLK at 268.8 ps
    closure hold: core outputs' hold repaired 41.8 ps after the SDC's reference
    closure hold: 10 standard cell pins on 4 nets over 288 ps of slew at SS on the closed database
    closure hold: worst hold slack -4.1 ps on the closed database
    closure hold: 4 slew buffers
    closure hold: 30 hold buffers
    closure hold: 68 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    timing: setup WNS 5.5 ps, TNS 0.0 ps at SS; hold WNS 24.8 ps at FF

The estimate on the closure's parasitics, before the slew buffers, lay 7 ps under T13's trial on the closed top; the
gap to the reference was 2 ps wider. Sign-off::

    figures: synth_cells=30218 die_area_um2=1.7814e+05 cell_area_um2=6973.9 wire_length_um=4.89e+05
      power_mw=201.74 setup_slack_ns=0.005485 hold_slack_ns=0.026337 timed_endpoints=27442
    PASS  electrical   slew/func/SS: 0 pins over; worst u_ctx_in_fifo.g_entry[1].stored[19]$_DFF_P_/D 0.285 ns
    PASS  clocks       slew/func/TT: 34.519 ps (at most 60); port_skew/func/SS/clk_core: 0.045732 ns (at most 0.05)
    PASS  ir           drop/VDD 1.932 % (at most 2), drop/VSS 1.888 %
    SIGNOFF PASS npa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks of the base (``make check-own``)::

    PASS flat timing func/ss: setup WNS 9.2 ps (TNS 0.0 ps), hold WNS 36.1 ps, 45065 clock sinks
    PASS flat timing func/ff: setup WNS 234.2 ps (TNS 0.0 ps), hold WNS 3.7 ps, 45065 clock sinks
    PASS flat timing shift/ss: setup WNS 319.4 ps (TNS 0.0 ps), hold WNS 36.1 ps, 45065 clock sinks
    PASS flat timing shift/ff: setup WNS 567.1 ps (TNS 0.0 ps), hold WNS 10.8 ps, 45065 clock sinks
    PASS clock flat clk_core: 44566 sinks, insertion 483.8 to 566.0 ps, skew 82.2 ps (SS)
    FAIL clock flat clk_core: 44566 sinks, insertion 290.9 to 411.2 ps, skew 120.3 ps (FF); latest
      g_slice[7].u_slice/u_datapath.g_variance_pipe[8].held[21]$_DFF_P_/CLK, earliest g_slice[1].tap_word[13]$_DFF_P_/CLK
    PASS clock flat clk_fab: 499 sinks, 15.8 ps of skew at SS, 17.3 ps at FF
    PASS slvt slice: 11.15% SLVT; PASS slvt top: 6.72% SLVT, 4136 of 61532 standard cells
    PASS outline; PASS fourstate; PASS scan shift slice (2 chains, longest 2440) and top (20 chains, longest 2743)
    PASS stage slack: 19 endpoints, worst setup slack 338.7 ps at SS at u_datapath.fraction_s7[2]$_SDFF_PP0_/D
    PASS mutant proof pi_clamp (contract); PASS mutant proof issue_wait (contract)
    FAIL check-own: check-clock-flat

Flat timing now passes in every mode and corner (run 14: -5.0 ps of hold at FF in mode func). The flat clock skew at
FF stays 120.3 ps and stands in ``signoff/pending`` (row ``clock_flat``).

ECO slice
---------

Built on the closed base slice while the top was placed and its clock tree built::

    eco_patch: 21 endpoints changed, 37 cells added, 39 nets reused, 6 cells dead
    setup_slack_ns=0.010301 hold_slack_ns=0.010691 power_mw=23.943; cells_added 40, cells_removed 8, cells_moved 0
    SIGNOFF PASS npa_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

ECO top
-------

``flow/eco_top.tcl`` found the flag paths from ``spare_out[0]`` at +396.2 ps of setup at SS and +86.8 ps of hold at
FF and added nothing, so the ECO top's database is the base top's, byte for byte; it holds the ECO slice by its
views and GDS. Sign-off::

    figures: power_mw=201.78 setup_slack_ns=0.005381 hold_slack_ns=0.026337
    PASS  frozen       clock_tree, pins, pin_order, outline: 0 changes; cells_added 0
    PASS  goals        cells_added: 0 (at most 100)
    PASS  levels       build/eco/signoff_slice/report.json says PASS
    PASS  ir           drop/VDD 1.9324 % (at most 2), drop/VSS 1.8883 %
    SIGNOFF PASS npa_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup is 0.1 ps under the base top's, from the ECO slice's views.

Own checks of the ECO revision (``make eco-check``)::

    PASS flat timing func/ss: setup WNS 9.2 ps (TNS 0.0 ps), hold WNS 35.9 ps, 45081 clock sinks
    PASS flat timing func/ff: setup WNS 235.4 ps (TNS 0.0 ps), hold WNS 4.2 ps, 45081 clock sinks
    PASS flat timing shift/ss: setup WNS 319.1 ps (TNS 0.0 ps), hold WNS 35.9 ps, 45081 clock sinks
    PASS flat timing shift/ff: setup WNS 567.1 ps (TNS 0.0 ps), hold WNS 10.7 ps, 45081 clock sinks
    PASS clock flat clk_core: 44582 sinks, insertion 483.8 to 566.4 ps, skew 82.6 ps (SS)
    FAIL clock flat clk_core: 44582 sinks, insertion 290.9 to 413.2 ps, skew 122.3 ps (FF)
    PASS scan shift slice: 2 chains, the longest of 2441 elements; PASS scan shift top: 20 chains, longest 2743
    PASS slvt slice: 11.15% SLVT, 4892 of 43872 standard cells; PASS slvt top: 6.72% SLVT
    PASS outline; PASS fourstate
    FAIL eco-check: eco-clock-flat

The ECO revision has 16 more clock pins (two new flops in each slice). Its latest sink at FF is the base's, the same
register of slice 7, 2.0 ps later after the ECO slice's route.

Hand-off
--------

The make run's summary::

    npa_slice: passed
    npa_top: passed
    npa_slice_eco: passed
    npa_top_eco: passed
    own: did not pass (2)
    own_eco: did not pass (2)

Its ``make handoff`` wrote the base folders and the ECO slice's, and stopped at the ECO top::

    make[1]: *** No rule to make target 'build/eco/top/views/npa_top.lef', needed by 'build/handoff/eco/top/npa_top.lef'.  Stop.

The ECO top had no views of its own. 43385e1 adds them (``flow/eco_abstract.tcl``: the base top's abstract, with the
ECO slice's views at all three corners; 990 arcs at each corner, the LEF the same as the base top's). The worktree
moved to 43385e1, ``make eco-top-views`` wrote them (51 + 38 + 38 s) and ``make handoff`` in the same folder wrote
the ECO top's folder without starting any other stage; both stand-alone SDC files of each of the four folders read
back alone (2,341 constraints and 2 clocks at the top, 815 and 1 at the slice). ``make pin-table-check`` on the
routed top: ``PASS pin table: doc/pin_order.rst matches the 772 signal pins``.

The base top's typical view has 962 arcs against 990 in its slow and fast views: the settings name slice views at
SS and FF only, so its TT session times no arc into a slice, and the setup and hold arcs of ``scan_in[0]`` to
``scan_in[15]``, which enter the slices, are missing there. The ECO top's typical view has them.

Release 1.0
-----------

Release 1.0 is 43385e1: every stage of run 15 ran on its files (9597d09 until 16:24, 796c46b until the hand-off,
43385e1 for the ECO top's views and the hand-off), and the commits between change only files that the stages
already run do not read. All four sign-offs pass; the own checks pass on both revisions except the flat clock skew
at FF, which stands in ``signoff/pending``.
