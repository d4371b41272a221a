================================================================
Slice run 13 and top run T11: the clock of the broadcast top
================================================================

Run 13 is ``make signoff RECORD=--record`` from an empty build folder. It was started at commit b354bd2 and
stopped during the slice's route stage when T11b (below) showed a fault in the top's clock stage; it was started
again from an empty folder at 273ab44. During the slice's route stage the worktree moved to 4e5b371, which
changes only ``flow/block_clock.tcl``, a script that no slice stage reads, so every slice stamp is the one a run
at 4e5b371 would write. Its top was stopped in the route stage (below), so run 13 is a slice run only.

T11 is the top from T10d's placement (``place.odb`` of run 12's folder, 309f196's placement scripts, unchanged
since) on run 12's slice views, by hand at the commits named, in the stage order of make.

Slice run 13
============

Stage times (``build/slice/runs.log``), 15 cores, route on 8 threads, other runs beside it::

    synth 88 s, floorplan 41 s, global_place 223 s, place 107 s, cts 204 s, route 2797 s,
    closure 171 s, closure_clock 689 s, abstract 115 + 87 + 111 s

Sign-off (``signoff run signoff/npa_slice.toml -j 6 --record``)::

    setup_slack_ns=0.010322 hold_slack_ns=0.010803 power_mw=23.938 ir_drop_pct=0.830 clock_skew_ns=0.057879
    SIGNOFF PASS npa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 11's and run 12's figures again, to the last digit.

T11a to T11d: balancing the clock on global routes
==================================================

T10d's trim on global routes had added 668 buffers. Its first window on the trial global route (``cts_global_route
.clock_sinks.rpt``) held the registers at 483.7 to 539.5 ps at SS, but 5,384 of its 5,502 registers lay between
483.7 and 520 ps: the 118 late ones were ``g_slice[4].u_config`` registers behind three trim buffers that the clock
tree stage had put on their leaves on placement estimates, at the end of a 90 um branch (``clknet_3_7_0``) that
the estimates undervalued. The trim on global routes then delayed every leaf more than 25 ps earlier than those.

Commit 1b83a59 takes the nearest trim buffer off every leaf that is later than 95% of the registers by more than
half the tolerance, before the registers are balanced on global routes. Commit b354bd2 then changes the
registers' target: T9, balanced at SS only, had 73.4 ps of skew at SS and 115.8 ps at FF over all clock pins,
since the slices' feeds are about half wire delay, which the fast corner does not shorten, while the register tree
is nearly all gate delay. The registers now move to the shift that gives the smallest larger skew of the two
corners, with the SS insertion kept 20 ps under the limit. Offline, on T9's sign-off figures, the rule gives a
shift of 12.8 ps and skews of 83.1 ps at SS and 108.3 ps at FF.

* T11a (1b83a59) stopped in the clock tree stage: the untrim's ``net_driver`` shadowed the tree stage's own proc
  of that name (``Invalid method``). b354bd2 renames it.
* T11b (b354bd2) balanced as intended and then stopped with ``invalid command name "NULL"``: new trim buffers were
  numbered from the count of those in use, which the untrim had lowered, so a name was taken twice. 273ab44
  numbers them after the highest in use. The stage's lines on the trial global route::

    untrim round 0: 6 late leaves above 526.3 ps, 6 trim buffers removed
    untrim round 1: 1 late leaves above 525.9 ps, 1 trim buffers removed
    route balance 0: SS registers 470.8 to 525.7, slices 485.8 to 552.8; FF registers 270.2 to 313.0, slices 290.5 to 354.2 ps
    route balance 0: register shift 27.8 ps for skew 67.7 ps at SS and 67.8 ps at FF
    route balance 1: register shift 12.4 ps for skew 68.3 ps at SS and 68.2 ps at FF
    route balance 2: SS registers 502.9 to 557.9, slices 486.4 to 553.4; FF registers 287.5 to 330.4, slices 291.0 to 354.7 ps
    route balance 2: register shift -2.8 ps for skew 68.7 ps at SS and 68.8 ps at FF

* T11c (273ab44) finished the stage, but the leaf trim that follows the balance added 538 buffers (registers
  534.4 to 572.2 ps) although the window already lay within 4.5 ps of the slices', and the stage ended at 86.7 ps
  of skew at SS and 63.7 ps at FF. Its route stage repaired setup on global routes to -27.9 ps
  (``g_slice[7].u_slice/ctx_req_addr[4]``) and met 8,142 hold endpoints short of the 55 ps margin; it was stopped.
  4e5b371 trims a leaf on global routes only while it is earlier than the slices' earliest sink at SS.
* T11d (4e5b371): no trim buffer was needed; on the trial global route the stage ended at insertion 480.1 to
  552.4 ps, skew 72.3 ps at SS and 66.9 ps at FF (T9's stage: 73.4 ps at SS after routing, 115.8 ps at FF). Its
  route stage repaired setup on global routes to -12.1 ps (``scan_out[0]``) and again met 8,109 hold endpoints.

The hold endpoints
==================

A probe on T11d's clock tree database, routed globally and timed at FF, counted the endpoints within the 55 ps
margin by kind: 5,954 scan inputs fed by registers, 1,448 data inputs from registers, 379 from ports, 134 slice
inputs, 108 data inputs from slices, 43 scan enables. The scan inputs' hold was 0 to 30 ps for most (2,292
between 0 and 10 ps, 1,826 between 10 and 20 ps, 921 below 0). The same probe on T9's database found 137 scan
inputs within the margin, because T9's clock tree stage had repaired them: its database holds 27,758 hold buffers
(1,013 of them from placement), and 5,957 of its 5,985 scan inputs are driven by one, although the stage's log
reported ``Inserted 69 hold buffers`` and ``Inserted 8 hold buffers`` (the resizer's count is not the number of
cells it adds). The earlier reading in ``runs/run12-t10.rst``, that T9 added only 69 buffers there, is wrong on
that count. A scan link from a register's QN straight to the next SI carries about 30 ps of hold at FF with no
skew, so a 55 ps margin puts four or five BUFx2 on nearly every link.

On global routes the route stage's repair of those 8,109 endpoints had not finished after 45 minutes in T11c and
T11d (the resizer logs nothing until it ends), and with the resizer's default cap of 20% of the instances T10a and
T10b had stopped at about 8,400 (RSZ-0060). Commit c9e68a6 lifts the cap for the top's repair on global routes,
and bfdbd3b repairs the top's hold on placement estimates in the clock tree stage, before the balance on global
routes, as T9 did, with no cap.

ECO slice: the last six shorts
==============================

Both trials ran the ECO stage on run 10's closed slice with the same patch as before, by hand (not in a make run).

* Moving the 21 existing cells whose pins the patch reconnects (``_63169_``, ``exponent_s7[0-2]``,
  ``fraction_s7[0-14]``, ``g_lambda_inv_pipe[2].held[13]``, ``reciprocal_s12[3]``) with the new cells to sparse
  places, with a free site either side and all their nets routed again (273ab44), gave 108 violations after the
  rounds and a full detailed route (82 shorts on M2, 24 end-of-line keep-outs, 2 others) against 6 without the
  move. 98dbf3e leaves those cells in place again.
* A relief after the first routing round (bfdbd3b), for the existing cells under each remaining violation, found
  none outside the clock tree: the first round ended at 6 shorts on M2 at the places of the earlier trials, and
  the three places looked up lie inside the outlines of new cells (``eco_2`` on ``eco_net_3``, ``eco_35`` on
  ``eco_net_23``, ``diagonal_flag`` on ``eco_net_6``), where the new net meets wires of existing nets
  (``u_ctx_port.next_hit``, ``_30914_``, ``issue_n2[0]``, ``_02163_``, ``net2676``, ``net6567``). The earlier
  reading, that the shorts belong to the reconnected existing cells, does not hold. The relief step is taken out again; the ECO stage is as at 98dbf3e.

T11e to T11g: hold before the global route
==========================================

* T11e (c9e68a6, the route stage from T11d's clock tree database with the cap lifted) was still in its repair on
  global routes after 60 minutes and was stopped once T11f had passed it.
* T11f (bfdbd3b, from T10d's placement): the clock tree stage's hold repair on placement estimates found 8,069
  endpoints short of the margin and took the top from 41,533 to 54,428 cells in about 18 minutes (its log says
  ``Inserted 2678 hold buffers``), ending at +8.7 ps with some endpoints still inside the margin (RSZ-0064).
  The balance on global routes then shifted the registers by one root delay (8.3 ps asked, then -6.8 ps, within
  half a step) and needed no trim: insertion 473.1 to 552.6 ps, skew 79.5 ps at SS and 67.5 ps at FF. In the
  route stage the repair on global routes found 4,412 endpoints short and added 6,652 buffers in 30 minutes.
  T11f was stopped in detailed routing once T11g had passed it.
* T11g: T11f's clock tree database with the route stage of a854faa (run by hand from the script that became it),
  which repairs hold on placement estimates once more before the global route. That pass found 4,429 endpoints
  and added 7,108 buffers in about 5 minutes; on global routes 196 endpoints were left (199 buffers) and then 1.
  Setup on global routes ended at +0.7 ps. Detailed routing went from 12,775 violations to 0 in five
  iterations (T9: 12,181 to 0).

T11g's routed database (``route.timing``, ``route.log``)::

    setup_wns_ss_ps 4.9   hold_wns_ff_ps 15.2   hold_wns_ss_ps 32.3   router_violations 0
    cells 61816   utilization_pct 63.0   slvt_pct 6.9   wire_length_um 490497
    clock: 5510 sinks, insertion 412.8 to 549.2 ps and skew 136.3 ps at SS, skew 110.4 ps at FF

The registers came 50 to 85 ps earlier after detailed routing than on the trial global route (418.4 to 504.0 ps
at SS against 503.1 to 558.0 ps), the earliest being ``g_slice[4].u_decoder`` registers, while the slice pins
moved by less than 30 ps: the estimate from global routes still overstates the register tree's wires. The
closure's clock balance slowed the register tree level by level (seven threshold swaps of a level) and the port
pass swapped one leaf::

    closure: registers 418.1 to 503.7 ps, slice middles 520.5 to 532.3 ps
    ...
    closure: registers 496.5 to 581.9 ps, slice middles 520.5 to 532.3 ps
    timing: setup WNS 13.1 ps, TNS 0.0 ps at SS; hold WNS 12.5 ps at FF
    clock: 5510 sinks, insertion 479.0 to 566.0 ps and skew 87.0 ps at SS, skew 93.0 ps at FF

The closed top holds 28,089 hold buffers (T9: 27,758 after its clock tree stage); 5,956 of its 5,985 scan inputs
are driven by one. The hold stage after the closure found nothing to mend. Stage times: closure 681 s,
closure_hold 87 s, views 63 + 41 + 44 s.

T11g's sign-off
===============

``signoff run signoff/npa_top.toml -j 9`` in T11g's folder at a854faa, with its pending rows::

    figures: setup_slack_ns=0.005346 hold_slack_ns=0.014511 timed_endpoints=27442 wire_length_um=4.905e+05
    FAIL  electrical   fail slew/func/SS: 4 pins over; worst u_ctx_in_fifo.g_entry[0].stored[0]$_DFF_P_/D 0.3266 ns (at most 0.32)
    FAIL  slack        fail pending/*: nothing fails under the pending row npa_top:slack: remove the row
    FAIL  clocks       fail slew/func/TT: 62.709 ps (at most 60), u_ctx_engine.words[86]$_DFFE_PP_/CLK; 7 of 6001 pins over
    FAIL  record       (the recorded row is T9's: setup_slack_ns 0.005346, recorded as -0.030349)
    ERROR size, equiv, gatesim: there is no file build/top/synth.v
    ERROR power, ir, levels: there is no file build/signoff/npa_slice/report.json
    SIGNOFF FAIL npa_top (not signed off): 20 passed; failed: gatesim, size, equiv, power, ir, slack, clocks, electrical, levels, record

Setup at the top now passes sign-off (+5.3 ps at SS; T9 -30.3 ps), and hold +14.5 ps at FF, so the pending row
for the slack is removed. Three kinds of miss are left:

* Data slew at SS on the D pins of ``u_ctx_in_fifo.g_entry[0..1].stored[0]``: 326.6 ps against 320 ps, 4 pins.
* Clock slew at TT at 7 clock pins of the ``u_ctx_engine.words`` registers (62.7 ps against 60 ps), which the
  broadcast placement moved to the middle of the spine. The likely cause, not yet taken apart, is a leaf that
  reaches them across a long wire: a probe of T11c's clock tree database showed 16.5 ps of wire delay from a
  leaf buffer to ``u_ctx_engine.words[94]``.
* The five errors come from the by-hand folder, which lacked the top's synthesis netlist and the slice's sign-off
  report; they are not design results. Those checks were run again with the files in place (below).

The six checks that could not run, with the top's synthesis netlist of the same placement (the same file as run
12's ``build/top/synth.v``) and run 12's slice sign-off report in place, and slack with the pending rows of this
commit (``signoff run signoff/npa_top.toml --only size,equiv,gatesim,power,ir,levels,slack --out
build/signoff_rerun -j 9``)::

    PASS  size  PASS  equiv  PASS  gatesim (20 of 20)  PASS  slack (30 of 30)  PASS  power  PASS  ir  PASS  levels
    power_mw=201.631 ir_drop_pct=1.932 setup_slack_ns=0.005346 hold_slack_ns=0.014511

So T11g's top misses sign-off only on the data slew at the four FIFO D pins and the clock slew at TT at seven
clock pins, both in ``signoff/pending``, besides the record check, which compares its figures with T9's row of
``runs/signoff.csv``; that row is renewed only by a ``make signoff`` run with ``RECORD=--record``. The IR drop, 1.93% against the limit of 2.0%, leaves little room.
