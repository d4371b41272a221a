====================================================================
Run 17: the context port's claim and the top's views with OCV
====================================================================

Run 17 lays out the base revision again from its RTL, with the ECO revision rebuilt on it, after two changes:

- The slice's context port claims the context of a first request word that waits, as it does for an open
  operation, so that samples of that context skip and the word waits at most for the update already in flight. At
  ``UPDATE_INTERVAL`` 4, samples of one context 17 cycles apart held a save or restore off without bound.
- The Liberty views of the top, of both revisions, are measured again with the SDC's 5% OCV, as the slice's were,
  and are written with no driving cell on any port. ``npa_top.sdc`` leaves the ``BUFx4_ASAP7_75t_R`` driver out in
  the sessions that write views.

It ran in ``/work/r17``, a worktree of its own, with an empty build folder (``/var/cache/npa/r17``, 15 cores,
47 GB), in two make invocations on the same folder. Every stage of the second ran on files whose content the first
had already used, or on the mended ones below.

Invocations
===========

1. ``make signoff RECORD=--record`` from a clean checkout of 39adca8, started at 15:14. A first start at 15:03 on
   e5e89be was stopped in the slice's route and its folder emptied, because a trial of the top's views on the
   synthesized top found that ``write_timing_model`` leaves the slices' own clock trees out of the top's clock tree
   paths (39adca8 handles it).

   - At 17:19 the worktree moved to a5ef0b2 and at 17:22 to 9790c12, before any stage read ``flow/view_arcs.tcl``
     again after the slice's views. Both change that file alone (and documents). A search from a port that names no
     endpoint visits every endpoint of the design, about a second on the top for each of its 5,376 check
     measurements, so the top's views would have taken more than an hour for each corner. a5ef0b2 names the port's
     fan-out endpoints (5 to 8 ms each), and 9790c12 counts a slice's clock pin once where ``all_registers`` lists
     it too. Rerun on run 17's closed slice, both wrote the slice's three views and LEF byte for byte as 39adca8 had.
   - The ECO slice stopped at 16:28 in its legalization: the legalizer pushed two fillers aside for new cells and
     found no place for them (``DPL-0036``, ``FILLER_2_2896`` and ``FILLER_2_2888``).
   - The top stopped at 18:05 in ``closure_hold``: the router reported a pin without an access point
     (``DRT-1231`` on ``g_slice\[0\].u_counters.g_track\[2\].g_kind\[1\].stored\[2\]$_DFF_P_/SE``), and the handler
     that destroys the named nets' wires found no net, because the database keeps the escapes of the instance name.

   The slice passed sign-off in this invocation (28 checks).

2. At a444948, which mends both stops, ``make -j 6 signoff-slice signoff-top signoff-eco-slice signoff-eco-top
   signoff-own signoff-own-eco RECORD=--record`` and then ``make handoff``, the sign-off recipe without its cleaning
   step, started at 18:30. ``flow/eco_route.tcl`` is an input of the slice's closure, which therefore ran again and
   wrote the same ``closed.odb`` (MD5 d644ff27...). Its GDS differed only in the date of its library and structure
   records. The first start of this invocation (18:12) had therefore begun the top's route again; it was stopped,
   the GDS of invocation 1 was restored byte for byte (MD5 7cd49830..., dates 16:18:17) with the route stage's
   stamp, and the invocation started again, so that the top's route, whose inputs were then those it had been run
   on, was not repeated. The top's closure and ``closure_hold`` ran again on the mended script.

Results
=======

Stage times of invocation 1 (``runs.log``)::

    slice:  synth 95 s, floorplan 41 s, global_place 244 s, place 80 s, cts 173 s, route 2487 s, closure 132 s,
            closure_clock 614 s, abstract 75 + 83 + 112 s (invocation 2: closure 135 s, closure_clock 603 s,
            abstract 27 + 23 + 23 s with the fan-out search)
    top:    synth 30 s, floorplan 59 s, global_place 412 s, place 150 s, cts 1326 s, route 3043 s, closure 481 s
            (invocation 2: 505 s)

The slice passes sign-off, in both invocations on the same database::

    SIGNOFF PASS npa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      synth_cells=36472 power_mw=23.922 setup_slack_ns=0.006294 hold_slack_ns=0.003821

.. list-table:: Slice, release 1.0 against run 17
   :header-rows: 1

   * - figure
     - run 16 (release 1.0)
     - run 17
   * - synthesized cells
     - 36,403
     - 36,472
   * - sign-off setup at SS
     - +10.3 ps
     - +6.3 ps
   * - sign-off hold at FF
     - +10.8 ps
     - +3.8 ps
   * - power
     - 23.9 mW
     - 23.9 mW

The top routed and closed its setup and hold in the closure stage::

    route:   setup WNS 21.2 ps, TNS 0.0 ps at SS; hold WNS 12.7 ps at FF
    closure: setup WNS 18.0 ps, TNS 0.0 ps at SS; hold WNS 26.4 ps at FF
    clock:   5510 sinks, insertion 466.1 to 535.4 ps and skew 69.3 ps at SS, skew 87.8 ps at FF

``closure_hold`` found no hold buffer to add and put in 10 slew buffers (26 standard cell pins on 11 nets over its
288 ps target). Routing them, the router met ``DRT-1231`` on the ``SE`` pin of
``g_slice[0].u_counters.g_track[2].g_kind[1].stored[2]``, and the mended handler destroyed the wires of its scan
enable net (``net1543``). The next route went from 379 to 132 violations and stayed there. Round 1 destroyed the
wires of the 16 nets named, round 2 left the same 132 on the same nets, and the full detailed route that follows
left 132 as well. Most markers are shorts and end-of-line spacing on M3 to M5 along long wires of ``net7`` (74
markers) and ``net8`` (41), which the router does not clear. The full route had also moved the clock wiring, so the
stage's last report was far from the closure's::

    timing: setup WNS 87.9 ps, TNS 0.0 ps at SS; hold WNS -44.7 ps at FF
    clock: 5510 sinks, insertion 324.1 to 495.3 ps and skew 171.2 ps at SS, skew 117.9 ps at FF
    Error: closure_hold.tcl, 256 132 routing violations remain after the hold buffers

The top therefore has no closed database, views or sign-off in run 17. Invocation 2 ended there (19:32) with make's
failure, and its ``make handoff``, which would have started the top's closure again, was stopped after writing the
slice's stand-alone SDC files. ``net7``, ``net8`` and ``net3`` do not exist in the routed database, so they are nets of the
stage's new slew buffers. The markers of ``net8`` are shorts on M5 with a tie-low net (``_28455_``, driven by
``_52553_``) in boxes of about 0.02 x 0.13 um every 4 um at x = 257.23 um, the size and pitch of slice pins, so the
new net runs along a column of slice pins. Release 1.0's hold stage put in 4 slew buffers and routed them clean.
Where the ``SE`` pin lost its access has not been examined.

The ECO slice, on run 17's base, takes 151 new cells (run 16: 40), because the base synthesis changed with the
context port and the patch follows it::

    eco_patch: 21 endpoints changed, 151 cells added, 120 nets reused, 6 cells dead
    eco: 18560 fillers lifted, 17959 put back
    eco: DRT-1231 in attempt 1, wires of 1 nets destroyed: net2749
    eco: round 2 left the same 113 violations on the same nets
    Error: eco_slice.tcl, 228 113 routing violations remain, see build/eco/slice/eco_route.drc.rpt

With the fillers locked the legalizer placed every new cell. The router then left 113 violations (shorts and
end-of-line keep-outs on M2 and M3 around new cells), and the full detailed route that follows two equal rounds
ended with the same count. The ECO top, the ECO sign-offs, the own checks of both revisions and the hand-off were
not reached.

Views
=====

On trials of run 17's top (the synthesized netlist with a view of the synthesized slice, then the placed and the
clock-tree databases with estimated parasitics, all three corners), ``flow/view_arcs.tcl`` measured every arc of
the top's model again, 1,988 values of 994 groups at each corner in 22 to 31 s, and each plain measurement gave
back the model's value within 1 ps. At the clock-tree stage the model and the view give for ``clk_core``
(rise, ps)::

    slow     model min 228.0 max 255.2 (the top's part at the chosen pin)   view 458.4 to 540.3
    typical  model min 338.7 max 218.4                                     view 367.9 to 442.4
    fast     model min 279.1 max 200.3                                     view 265.2 to 342.0

The check fails when the plain measurement differs from the model. With the line that drops the resets' setup
exception taken out, on a two-clock trial design::

    Error: t3.tcl, 11 rst_core_n clk_core setup_rising rise: the model has -14.45644 ps, measured without derates 12.725098000000003 ps

The comparison of the views with the flat layout that the change asks for (``make view-flat``) needs a closed top
and was not run.

Not run or not checked
======================

- The top's closure, views and sign-off, the whole ECO revision, the own checks of both revisions and the
  hand-off.
- A ``make signoff`` from a clean checkout of a444948.
- ``make pin-table-check`` and the layout pictures: ``runs/*.png`` are still run 16's.
- ``runs/signoff.csv`` keeps release 1.0's rows; run 17's slice figures are the ones above.
