=====================================================
Slice run 11 and top run T9: views over input slew
=====================================================

Run 11 is ``make signoff-slice`` from an empty build folder at commit f479e9e, the first slice run in which the
closure's clock stage carries the slew rule of commit b06202d. T9 is the top on run 11's slices, built by make in
the same folder at commit a929225, after the slice's views were written again with check arcs over input slew
(commit 23ecef8). Between f479e9e and a929225 no input of a slice stage before the views changed, so make kept the
slice's databases and ran only its three view stages again.

Slice run 11
============

Stage times (``build/slice/runs.log``), 15 cores, route on 8 threads::

    synth 93 s, floorplan 39 s, global_place 217 s, place 110 s, cts 198 s, route 2773 s,
    closure 154 s, closure_clock 699 s, abstract 56 + 51 + 58 s

The closure's clock stage (``closure_clock.log``)::

    closure clock: clkbuf_leaf_7_u_datapath.g_stage_gate\[10\].u_gate.gated_clk (BUFx8_ASAP7_75t_SL) takes BUFx16f_ASAP7_75t_SL
    closure clock: 33 sinks moved, 1 leaves resized, 17 nets to route
    [INFO DRT-0199]   Number of violations = 0.

Sign-off at f479e9e: 28 checks passed, and ``clocks`` failed only on the pending row of run 10's slew miss, which
no longer had anything under it::

    FAIL  clocks       10 of 11 items passed, 513 s
            fail pending/*: nothing fails under the pending row npa_slice:clocks: remove the row
    slew/func/TT: 44.205 ps (at most 60), u_datapath.g_taps_pipe[3].held[22]$_DFF_P_/CLK; 0 of 4879 pins over

Commit a929225 removes the row. With the views written again at a929225, sign-off ran once more in the same
folder::

    SIGNOFF PASS npa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the run (sign-off's own)::

    setup_slack_ns=0.010322 hold_slack_ns=0.010803 power_mw=23.938 wire_length_um=2.3054e+05 synth_cells=36403

Project checks on run 11's slice: ``PASS stage slack: 19 endpoints, worst setup slack 338.7 ps at SS at
u_datapath.fraction_s7[2]$_SDFF_PP0_/D`` (the S7 reserve, at least 250 ps) and ``PASS slvt slice: 11.15% SLVT``.
Every stage before the closure's clock stage has the same inputs as run 10's, and gave the same figures.

Views over input slew
=====================

Flat timing on T8 missed setup by 46.6 ps at SS at ``g_slice[0].u_slice/u_tap_ram.u_macro/wdata_in[53]``, a path
that the top's own sign-off passed on the slice views. The flat report shows where the views were kind::

     3   42.3  190.1  102.4  983.4 ^ place5268/Y (BUFx3_ASAP7_75t_L)
     1    1.0   27.2  207.8 1191.2 ^ g_slice[0].u_slice/hold4505/Y (BUFx2_ASAP7_75t_R)

The top delivered 190 ps of slew at the slice pin, and the slice's first buffer took 208 ps behind it.
``write_timing_model`` writes each setup and hold arc as one scalar, measured at the ideal slew of a port without a
driving cell, so the top timed every slice input as if it had a sharp edge. From commit 23ecef8 the slice's views
give each check arc as a table over the input pin's slew (0, 20, 50, 100 and 200 ps), each point measured from the
port with the SDC's derates. On run 10's closed slice, in the slow view::

    cfg_load setup_rising, rise: -61.2, -55.2, -48.9, -42.2, -33.6 ps
    cfg_dir  hold_rising,  rise: 109.4, 102.5,  93.4,  82.4,  67.0 ps

The point at 0 ps equals the model's own scalar, which the view writer checks before it writes the table.

Clock feeds at the fast corner
==============================

The flat clock check on T8 (late arrivals, one corner a session) shows the far slices' feeds slower at FF than the
near ones, by much more than at SS::

    corner  slice 0 flops      slice 7 flops      top registers (clk_core)
    SS      520.7 to 589.7 ps  533.2 to 602.2 ps  up to 589.0 ps
    FF      338.0 to 396.1 ps  386.8 to 444.9 ps  up to 342.5 ps

Each feed has the same number of BUFx16f repeaters, spread along its own length, and the near feeds are padded at
their heads to the latest one at SS. On the far feeds a stage of about 110 um takes about 28 ps at SS, against
about 15 ps for a pad with no wire (T8's sign-off path into slice 1), so close to half of a far feed is wire delay,
which the fast corner does not shorten, while the pads and the register tree are buffers, which it does. The
feeds balanced at SS therefore come apart at FF, and the top's registers come early against the far slices, which
is the FF hold miss into slice 7 (flat: launch at 281.9 ps, capture at 405.7 ps).

One change was judged at the trial global route on T8's placement: repeaters every 75 um instead of 110 um
(``block_clock_spacing``). On the balanced global routes the slice pins at FF spread over 19.6 ps (T8: 24.0 ps),
while insertion at SS rose by about 8 ps (latest slice window 585.8 ps against 577.6 ps), with flat insertion at
SS already 1.7 ps over its limit in T8. The change is not taken. A run at 55 um had not finished its balance on
placement estimates after 25 minutes and was stopped.

T9
==

T9 builds the top by make at a929225 on run 11's slice and its new views. Against T8 it has the views over input
slew and a hold margin of 55 ps (was 40 ps) on global routes, since T8 went from +40.0 ps on global routes to
-23.7 ps routed at FF into slice 7.

ECO slice: new cells in sparse rows
===================================

Run 10's ECO patch (39 patch cells, 6 dead, one hold buffer) kept 8 M2 shorts, 6 of them at the two new SDFHx1
flops, whose M2 pins and obstructions cover three of the row's M2 tracks over most of the cell's width, dropped
among the q00 tree's cells. ``eco_spread`` in ``flow/eco_route.tcl`` now runs ahead of the ECO legalization: each new cell first
moves, within 12 um, to the place whose surroundings (2 um either way and the rows above and below) hold the least
cell area, less 0.02 for each micron moved. The ECO stage on run 10's closed slice, from the same patch::

    eco spread: u_datapath.diagonal_fits_s16$_DFF_P_ moves 4.4 um to a place with 3% of its surroundings in cells
    eco spread: diagonal_flag$_SDFF_PP0_ moves 5.3 um to a place with 48% of its surroundings in cells
    [INFO DRT-0199]   Number of violations = 470.   (first pass, 93 nets to route)
    [INFO DRT-0199]   Number of violations = 4.
    eco: round 1 left 4 violations, wires of 7 nets destroyed: _06534_ _07097_ eco_net_2 eco_net_23 eco_net_6 net2676 net6567
    eco: round 2 left the same 4 violations on the same nets

No short is left at the new flops. The 4 left are M2 shorts where new nets reach pins of existing cells in dense
rows (``eco_net_2`` at x = 146.3 um, ``eco_net_23`` at 123.2 um, and ``eco_net_6`` with two nets of the port
logic at 150.1 to 150.5 um, y = 44.93 um, among 13 cells and 9 hold buffers within 2 um). In this trial the
spread ran before one change of the committed version: a placed cell's area now counts for the cells after it,
so that they do not share one sparse spot.

The full detailed route that follows two rounds with the same nets left the same 4 shorts (``Number of violations
= 4`` after its last iteration), so these 4 are not a matter of routing order: the pins of the rewired cells in
those dense rows need room that only their placement can give. The trial then stopped at its layout picture,
since the session had no offscreen display set (the Makefile sets one); its timing line was ``setup WNS 147.9 ps,
hold WNS -40.5 ps at FF`` after the full route, which an ECO round must also mend.

T9 through routing
==================

Stage times: floorplan 45 s, global_place 260 s, place 132 s, cts 1628 s, route 2983 s. On global routes, after
the two repair rounds, setup -7.5 ps and hold +55.0 ps at FF (T8: -13.0 ps and +40.0 ps). The clock on the
balanced trial global route put the slice windows at 480.7 to 548.2 ps at SS (T8: 495.6 to 577.6 ps), since run
11's slice window is 56.7 ps wide against run 10's 68.9 ps.

Routed and extracted (``route.timing``), with 0 router violations::

    setup_wns_ss_ps -41.9   (T8: +4.3)
    hold_wns_ff_ps -1.9     (T8: -23.7)

The hold move from global routes to extraction at FF is 56.9 ps (T8: 63.7 ps), which the 55 ps margin nearly
covers. The worst setup path starts at a slice output::

     1   21.3  144.2  430.9  692.6 ^ g_slice[4].u_slice/ctx_rsp_valid (npa_slice)
     1   24.2  112.0  101.1  793.7 ^ place6058/Y (BUFx3_ASAP7_75t_L)

The slice times its outputs at the SDC's 4 fF load; the top loaded this one with 21.3 fF of wire, and the view's
output arc followed its table to 430.9 ps. The slice views now give every output pin the SDC's load as its
``max_capacitance`` (``flow/abstract.tcl``), so that the top's electrical repair buffers any slice output that it
loads more. That change has not yet run at the top.

T9 closure and sign-off
=======================

The closure at a929225 (586 s) balanced the registers to the slices' windows on the extracted routes (its clock
pass moved them from 423.6 to 490.0 ps up to 503.8 to 570.1 ps at SS, against slice middles of 526.2 to 533.5 ps)
and ended at setup -15.7 ps and hold +21.9 ps at FF in the flow. The hold stage found no miss and added nothing.
The top's view stage then stopped at once (``invoked "return" outside of a proc``): the top's views had never been
made by make, since T8's closure and sign-off ran by hand. Commit 4b3ab87 fixes it; the three top views of T9 were
written by hand with that script, whose top branch is otherwise the same.

The first sign-off of T9 (stopped after these two results, since their cause was known) failed lvs and placement::

    FAIL  lvs          5 of 7 items passed
        fail shorts: 3 shorts: ctx_req_wdata[39] to net15086, net8620 to the inside of rebuffer8640, ...
        fail opens: 3 of 62692 nets open: net8621 (rebuffer8641/Y on M1 ... does not reach rebuffer8640/A), ...
    FAIL  placement    3 of 4 items passed
        fail legal: check_placement: ... place5395 (BUFx6f_ASAP7_75t_SL) overlaps FILLER_134_2984 ...

The closure's setup repair, asked for threshold swaps only (``-sequence vt_swap``), had also sized four drivers up
on the routed top (``_28849_`` INVx4 to INVx5, ``place5395`` BUFx3 to BUFx6f, ``rebuffer8640`` and
``rebuffer8641`` BUFx6f to BUFx12f), whose larger cells overlapped their neighbours and missed their wires. The
flat check had found the same four nets partly annotated. Commit 4b3ab87 puts such cells back to their own size in
SLVT and stops the stage on any size change. The closure was run again by hand with that ``flow/closure.tcl`` on
T9's routed database (``closure: 4 cells sized by the setup repair go back to their own size in SLVT``, 69 cells
swapped), with the same timing in the flow (setup -15.7 ps, hold +21.9 ps), and T9's sign-off and own checks below
are on that closure.

Flat timing and flat clock on T9 (``make check-flat-timing check-clock-flat``)::

    FAIL flat timing func/ss: setup WNS -12.5 ps (TNS -21.6 ps), hold WNS 36.1 ps, 45065 clock sinks
    PASS flat timing func/ff: setup WNS 233.5 ps (TNS 0.0 ps), hold WNS 6.1 ps, 45065 clock sinks
    PASS flat timing shift/ss: setup WNS 367.7 ps (TNS 0.0 ps), hold WNS 36.1 ps, 45065 clock sinks
    PASS flat timing shift/ff: setup WNS 611.2 ps (TNS 0.0 ps), hold WNS 10.8 ps, 45065 clock sinks
    PASS clock flat clk_core: 44566 sinks, insertion 486.4 to 559.8 ps, skew 73.4 ps (SS)
    FAIL clock flat clk_core: 44566 sinks, insertion 289.4 to 405.2 ps, skew 115.8 ps (FF; limits 595.0 ps and 100.0 ps)

Against T8: flat setup -12.5 ps (was -46.6 ps), flat hold met (was -4.4 ps), insertion at SS 559.8 ps (was 596.7
ps, over its limit), skew at FF 115.8 ps (was 136.3 ps). The flat setup miss is now the same path as the views'
worst, ``u_ctx_engine.ctx_req_addr[4]`` into slice 0's register file address (flat -12.5 ps, views -15.7 ps): the
views and the layout agree within 3.2 ps where T8's differed by up to 85 ps. That path is a broadcast of 500 um to
the eight slices, launched by a register that the balance clocks about 270 ps after the slice's pin, into a slice
budget that wants the address 378 ps before its clock at the pin's 90 ps slew. The FF skew is the feeds' wire delay
described above: the latest sink is in slice 3, the earliest a top register.

``make -k check-own`` on T9 (same folder, after the re-run closure)::

    PASS slvt slice: 11.15% SLVT; PASS slvt top: 7.08% SLVT, 4377 of 61814 standard cells
    PASS outline; PASS fourstate
    PASS scan shift slice: 2 chains, the longest of 2440 elements; PASS scan shift top: 20 chains, the longest of 2743 elements
    PASS stage slack: 19 endpoints, worst setup slack 338.7 ps at SS at u_datapath.fraction_s7[2]$_SDFF_PP0_/D
    PASS mutant proof pi_clamp (contract); PASS mutant proof issue_wait (contract)
    FAIL check-own: check-flat-timing check-clock-flat

T9's sign-off (``signoff run signoff/npa_top.toml -j 9 --record`` on the re-run closure) passed lock, size,
design, structure, equiv, bench, coverage, gatesim, crossings, mutants, lvs, placement, grid, rtl, routing, power,
macros, electrical, parasitics and corners, and failed slack::

    fail setup/func/SS: -0.030349 ns (at least 0), u_ctx_engine.ctx_req_addr[4]$_DFFE_PP_/QN to
    g_slice[0].u_slice/ctx_req_addr[4]; 5 of 13179 endpoints miss, by 0.08126 ns in all

Sign-off's own extraction reads this path 14.6 ps worse than the flow's (-15.7 ps) and flat timing's (-12.5 ps).

The rest of the run::

    PASS  drc; PASS  clocks (16 items, port skew among them); PASS  ir; PASS  goals; PASS  constrained, exceptions, sdc
    FAIL  levels       1 of 2 items passed
            fail pending/*: nothing fails under the pending row npa_top:levels: remove the row
    figures: setup_slack_ns=-0.030349 hold_slack_ns=0.020215 power_mw=201.56 wire_length_um=4.7805e+05
    SIGNOFF FAIL npa_top (not signed off): 27 passed; failed: levels; open: slack

The levels row is removed, since the top's levels check now fails on nothing but that row. ``runs/signoff.csv``
holds the top's figures of this run (written by ``--record``).
