==============================================
Top run T6: routed clock, hold and the port tree
==============================================

T6 is the top of commit 8a14c2e (with the closure's hold stage of 2df345e and its exit fix of fbeb7a1) on the
slices of run 9, in ``build/`` on 15 cores shared with the slice ECO and two trials. It is the first top that went
through route and closure with the fixes of T5: slice views with the SDC's derates, the ``test_mode`` buffer tree at
the floorplan and the clock tree balanced again on a trial global route. Beyond T5 it gives the scan outputs the
50 ps test port budget in mode ``func``, keeps 20% slew margin in the top's electrical repairs and 40 ps of hold
margin in the repair on global routes.

Some stamps were renewed by hand in this run, and the next clean ``make signoff`` is the run that shows the flow
rebuilds it. The slice's stamps took the new checksums of ``flow/reports.tcl`` (report only), ``flow/place.tcl`` and
``flow/route.tcl`` (options that default to none at the slice), so the slice of run 9 was not rebuilt. The top's
synthesis, floorplan and global placement stamps took the settings file's new closure lines, which only the
closure reads. The closure stage failed at its end (``return`` outside a procedure in ``flow/closure_hold.tcl``), and
make removed ``closed.odb``. It was read back from ``closed.def`` with the steps of ``flow/closure_write.tcl``, the
fixed hold stage ran by hand and found nothing to do, and the closure stamp took the fixed script's checksum.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 55 s, 65 s
     - 30,218 cells; ``test_mode`` tree of 3 buffers for 8 slice pins
   * - global placement, placement
     - 365 s, 209 s
     -
   * - clock tree
     - 2,895 s
     - on the trial global route 506.8 to 576.1 ps, skew 69.4 ps at SS and 68.8 ps at FF; setup -171.2 ps (scan
       enable, free in the flow), hold +27.0 ps
   * - route
     - 4,898 s
     - on global routes after repair setup +0.4 ps, hold +40.0 ps; routed and extracted setup -84.8 ps, hold -12.3 ps,
       clock 451.6 to 595.5 ps with 143.9 ps of skew at SS; 0 violations
   * - closure
     - 807 s
     - 37 swaps, registers moved from 456.8 to 519.0 ps up to 537.5 to 599.8 ps against slice middles of 565.3 to
       576.0 ps; setup +14.6 ps, hold +4.6 ps; clock 517.6 to 590.5 ps, skew 72.9 ps at SS and 102.7 ps at FF
   * - closure hold stage
     - 3 min
     - no hold miss on the closed database (worst +4.6 ps), no buffer added

The margin of 40 ps on global routes covered the move again: hold went from +40.0 ps on global routes to -12.3 ps
routed (52 ps, against 57 ps in T4). The cause is the same as in T4. The routed register tree is about 55 ps faster
than on global-route parasitics (lowest insertion 506.8 down to 451.6 ps), while the slice chains are slower (slice
pins about 302 to 314 ps on the trial route, 329 to 340 ps routed). The closure's clock balance, by RVT swaps of the
register tree's levels, took the registers back onto the slices' window, and hold then passed in the flow. The
balance on the trial global route does not reach the routed clock. The next fix is to calibrate the estimate of the
clock wires to the extraction of the layers that the clock routes use, which needs a new clock tree run.

Sign-off
========

``signoff run signoff/npa_top.toml -j 9 --record``, 84 minutes::

    PASS  drc          3 of 3 items passed, 5018 s
    PASS  lvs          7 of 7 items passed, 1424 s
    FAIL  slack        30 of 31 items passed, 3521 s
            fail pending/*: nothing fails under the pending row npa_top:slack: remove the row
    FAIL  electrical   13 of 14 items passed, 3512 s
            fail pending/*: nothing fails under the pending row npa_top:electrical: remove the row
    FAIL  clocks       15 of 16 items passed, 4849 s
            fail port_skew/func/SS/clk_core: 0.062759 ns (at most 0.05), lockup_scan_out_6/CLK at 0.5998, mean 0.537; 2 of 579 port registers over
    FAIL  sdc          23 of 24 items passed, 4850 s
            fail pending/*: nothing fails under the pending row npa_top:sdc: remove the row
    figures: ... setup_slack_ns=0.006335 hold_slack_ns=0.002622 timed_endpoints=27442 exceptions=8 excepted_endpoints=1412
    SIGNOFF FAIL npa_top (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir,
    parasitics, slack, clocks, electrical, sdc, record

Timing, slew and the scan outputs' budget pass, and their pending rows are removed; the record row was written by
this run. Hold is +2.6 ps at FF, against -17.1 ps in T4. The two lock-up latches of ``clknet_leaf_93`` are the new
miss. The closure's balance slowed the register tree level by level, seven times, and that leaf ended 25 ps later
than the other lock-ups' (583.3 against 546.5 to 559.3 ps in the flow's report), which leaves them 62.8 ps from
the mean of the port registers. The balance must also hold the port registers within 50 ps of their mean.

The port tree of ``test_mode`` named its first-stage nets as
its buffers (``porttree_test_mode_1_0``), and Yosys refuses a cell and a wire of one name in the routed netlist::

    ERROR rtl          0 of 1 items passed, 65 s
            error run: yosys exited with 1: .../layout/final.v:202957: ERROR: Cannot add cell `\porttree_test_mode_1_0'
            because a signal with the same name was already created at .../layout/final.v:52137.7-52137.29!

The same message stopped ``structure``, ``crossings``, ``equiv`` and ``gatesim``, and the flat timing check stopped
on the three port-tree nets, whose parasitics did not reach their loads (``3 partly annotated``). The port tree now
names its nets ``..._net`` (commit fbeb7a1), which needs a new top from the floorplan (run T7).

Trials
======

Hold buffers on the routed database, on T4's closed top and the current slice views (worst hold -28.8 ps at FF):
repair chose 263 buffer cells for 171 endpoints (hold +5.0 ps in the session), and 502 nets were routed again. The
first trial stalled at 13 shorts on M2 from the third iteration and rose to 137 by the 29th. The new cells had no
supply connections, since a database read from DEF keeps no global connection rules, and the second trial with the
rules set again stalled at the same 13 shorts, each between a changed net and a wire of a net that the ECO did not
touch. ``eco_detailed_route`` now stops after 8 iterations, destroys the wires of every net that a remaining violation
names and routes again, for up to three rounds. That version has not run on the top yet, because T6 needed no
buffer.

Non-default rule and GRT-0228, on T6's clock tree database (``scripts/ndr_trial.tcl``, the tree builder's rule
``CTS_NDR_0`` on the 1,254 clock nets that drive clock buffers, global route and one repair round):

.. list-table::
   :header-rows: 1

   * - rule
     - buffer removal
     - result
   * - on
     - allowed
     - ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (342, 333) usage=65535 limit=3300`` at
       the first move of the setup repair
   * - on
     - skipped
     - round finished, setup -0.5 ps, hold +39.5 ps
   * - off
     - allowed
     - round finished

The incremental router's usage underflows when a buffer is removed where a net carries the rule. The top's repair
on global routes already skips buffer removal, so the rules could stay on. They stay off until a routed run shows
what they do to the clock's routed delay.

Run T7
======

T7 is the same flow at commit fbeb7a1, with the port tree's nets named apart, built by make in a build folder of its
own on the slices of run 9 (the slice's stamps copied from T6's folder). Every top stage ran from committed files,
the closure's hold stage included, with no hand step.

.. list-table::
   :header-rows: 1

   * - stage
     - T6
     - T7
   * - clock tree, trial global route
     - 506.8 to 576.1 ps, skew 69.4 ps at SS
     - the same figures
   * - route, extracted
     - 451.6 to 595.5 ps, skew 143.9 ps; hold -12.3 ps
     - 453.7 to 595.5 ps, skew 141.8 ps; hold -12.5 ps
   * - closure
     - setup +14.6 ps, hold +4.6 ps; skew 72.9 ps at SS, 102.7 ps at FF
     - setup +13.5 ps, hold +4.4 ps; skew 73.2 ps at SS, 101.5 ps at FF
   * - closure hold stage
     - by hand after the exit fix, no buffer
     - 116 s, no hold miss (worst +4.4 ps), no buffer

T7's sign-off (``signoff run signoff/npa_top.toml -j 12 --record``) had passed the first of the checks that T6's
name clash stopped when these figures were committed. The rest of its checks had not run yet::

    PASS  structure    7 of 7 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  gatesim      20 of 20 items passed, 265 s
