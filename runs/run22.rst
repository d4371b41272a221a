=====================================================================
Run 22: the test_mode tree within 100 um a net
=====================================================================

A ``make signoff`` of a2102c8 from a clean checkout failed sign-off of both tops on one pin, in both modes::

    npa_top:electrical:slew/func/SS: 1 pins over; worst porttree_test_mode_1_1/A 0.3347 ns (at most 0.32)
    npa_top:electrical:slew/shift/SS: 1 pins over; worst porttree_test_mode_1_1/A 0.3347 ns (at most 0.32)

and the same two items for ``npa_top_eco``. Run 20 had read 315 ps at that pin (``runs/run20.rst``). Run 22 is the
whole build from an empty folder with the tree built again.

Cause
=====

``test_mode`` is held by case analysis in both sign-off modes, so the resizer never sees the slew of its nets, and
no stage after the floorplan mends them: the tree must meet the limit as the floorplan builds it. The old tree
(branch 4, BUFx4) put its root next to the port on the south edge, driving the two first-stage buffers of the
lower and upper halves of the die, and every buffer was PLACED, free for global placement to move. By the
platform's layer RC a net's wire RC grows with the square of its length (250 um of M4: about 5 kohm and 47 fF, a
product of about 240 ps; 100 um: 38 ps), so the root's long net set the slew, and where placement left the buffers
decided how close it came to the limit.

Change
======

2d75c8e (``flow/port_trees.tcl``, ``flow/settings/npa_top.tcl``): branch 2 with BUFx8_ASAP7_75t_R; the root at
the middle of its loads, fed from the port by a chain of repeaters at most ``port_tree_span`` (100 um) apart; every
buffer on the nearest free row site, clear of taps and 1 um clear of the slices, and held FIRM; each tree net's
farthest load from its driver in ``port_trees.rpt``, and the floorplan stops where one exceeds the span. On a probe
of the top floorplan the check stopped it with a span of 60 um (a 95.6 um net), and with 100 um it passed.

db8ec5b (``flow/closure_hold.tcl``): every net is routed globally again where the hold stage upsized a driver
(below).

Invocations
===========

In a worktree of a2102c8 with ``build`` linked to an empty ``/var/cache/npa/r22``:

1. ``make -j 3 signoff-slice signoff-eco-slice RECORD=--record`` from 08:43: the base slice, its sign-off, the ECO
   slice and its sign-off. The worktree moved to 2d75c8e at 08:51, during the slice's global placement; the two
   commits differ in three files that only the top's stages read.
2. ``make top-synth`` at 2d75c8e, then ``make top-closure top-abstract`` once the slice's views existed (10:23).
   The closure's hold stage stopped (below).
3. ``make top-closure`` again at db8ec5b from 14:52, which runs the closure from the routed top.

Results
=======

Base slice and ECO slice, from the empty folder; both sign-offs' figures equal run 20's, and ``--record`` left
``runs/signoff.csv`` unchanged::

    slice stages  synth 137 s, floorplan 68, global_place 417, place 141, cts 329, route 3570, closure 185,
                  closure_clock 701, closure_clock_full 11, views 31 + 34 + 32
    SIGNOFF PASS npa_slice: 28 passed; setup_slack_ns=0.006294 hold_slack_ns=0.003821 power_mw=23.922
    ECO slice     eco 1978 s (157 cells added, 6 removed, 0 moved, 517 nets routed, 100 violations left after
                  round 1), eco_full 2135 s, eco_closure 213 s
    SIGNOFF PASS npa_slice_eco: 29 passed; setup_slack_ns=0.006333 hold_slack_ns=0.00511 power_mw=23.982

The top's tree at the floorplan (``port_trees.rpt``), 10 buffers::

    net                              loads  farthest load (um)
    test_mode                          1      2.7
    porttree_test_mode_1_0_net .. 1_3  2     44.9 to 45.1
    porttree_test_mode_2_0_net, 2_1    2     95.5
    porttree_test_mode_3_0_net         2     86.8
    porttree_test_mode_chain_0 .. 2    1     89.3 to 90.3

Slew at SS on the tree (a probe in OpenSTA with the stage's SDC, both corners loaded, the larger figure)::

    place.odb, placement estimates     buffer inputs 16.4 to 108.4 ps; slice pins 62.4 to 63.0 ps
    final.odb, the route stage's SPEF  buffer inputs 16.1 to 81.6 ps; slice pins 65.0 to 72.5 ps

The buffers stood where the floorplan put them in both. The route stage's SPEF had one other pin over the limit,
``g_slice[7].u_decoder.word[8]$_DFF_P_/D`` at 360.3 ps, which the closure's slew repair is there for.

Top stages at 2d75c8e: floorplan 68 s, global_place 371, place 102, cts 1243, route 3586 (setup -20.3 ps at SS,
hold +17.8 ps at FF), closure 834 (setup +1.1 ps, hold +55.0 ps), scan_ends 25, scan_ends_full 17. The hold stage
then upsized one driver for slew (``wire1290``, BUFx16f_ASAP7_75t_R to BUFx24_ASAP7_75t_SL, 283.7 ps on its nets),
added no cell, destroyed the wires of that driver's two nets and stopped in detailed routing::

    [INFO DRT-0157] Number of guides:     0
    [ERROR DRT-0626] Guide loading failed.

A master swap marks none of the driver's nets for the incremental global route, so the router got no guide for
them, and with no new cell beside them no guide at all. In runs where the stage also added buffers, such a net
would have had no guide and been left open; run 20's hold stage left ``_00068_`` open, which that may explain, but
it was not examined. db8ec5b routes every net globally again after the incremental route where a driver was
upsized.

The closure again at db8ec5b (invocation 3) repeated the closure's figures (closure 686 s, scan_ends 21,
scan_ends_full 12) and the hold stage's upsize. The detailed router then had guides (28; 88 after a DRT-1231
retry that destroyed the wires of ``net35301``). Its first round left 27 violations, with the wires of the 3
nets they name destroyed, and the second round read 42 when the session ended at 15:50, before the stage
finished; whether it ends clean or asks for the full route of ``flow/route_full.tcl`` is not known.

Not run
=======

No top was closed in run 22, so no sign-off of either top has run with the new tree, and the ECO top, the own
checks and ``make handoff`` have not run in it.
