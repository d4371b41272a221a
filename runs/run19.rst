=====================================================================
Run 19: the routing's last resort in a session of its own, views at the derated measurement
=====================================================================

Run 19 lays out the RTL of runs 17 and 18 again, with the two changes to the flow that run 18 left open, in one
``make signoff RECORD=--record`` from a clean checkout of 2c0b552 and an empty build folder.

Causes found on run 18's databases
==================================

1. The fast views' clock to output. ``write_timing_model`` writes the latest path of each output in every view,
   and the old rule moved its table by the derate's change alone (derated minus plain measurement), so the fast
   view kept the spread between the latest and the earliest path. The views of run 18's databases, written again
   by hand at 2c0b552 in one session a corner (``/var/cache/npa/va*``), against run 18's own views, at the SDC's
   4 fF load::

       view                   model at 4 fF minus the measurement     new table minus run 18's at 4 fF
                              without derates
       top, fast              +6.3 to +17.2 ps                         -6.3 to -16.1 ps  (tap_data[0] 346.04 -> 334.51 ps)
       top, slow              within 0.2 ps                            -0.2 to 0.0 ps
       slice, fast            +3.7 to +74.5 ps                         -3.7 to -74.5 ps  (ctx_req_ready -71.1 / -74.5 ps)
       slice, slow            -6.6 to +0.8 ps                          -0.8 to +6.6 ps   (ctx_rsp_rdata[44] +6.6 ps)

   The slice's fast view had given the top ``ctx_req_ready`` up to 74.5 ps later than its earliest path at FF, so
   the top's hold on the paths that it starts was timed optimistically; its slow view had given
   ``ctx_rsp_rdata[44]`` and ``[59]`` 5 to 6.6 ps early at SS. run 18's view-against-flat report had found the top's
   fast view 7.9 to 9.8 ps late against flat timing (``tap_data[0]`` 346.04 against 336.21 ps).

2. The routing's last resort. Run 18 found that the detailed router, called again in one session, keeps its view of
   the design from its first call there: the ECO slice's full route in its stage's session ended with the 98
   marker boxes of its first round, and the same full route in a session of its own routed clean. A full route of
   run 18's ECO slice by ``flow/route_full.tcl`` (as it stood before ba73643 was committed: the committed file
   differs in one comment and in taking the settings' thread count where ROUTE_THREADS is unset) on a copy of its
   ``final.odb`` with a request of 116 violations, 6 threads, beside run 19 (``/var/cache/npa/rftest``, 03:54 to
   04:41 under load)::

       route full: 116 violations left by the stage, wires of all 44611 routed signal nets destroyed
       [INFO DRT-0157] Number of guides:     394888
       violations by iteration: 13729, 2395, 1602, 84, 12, 3, 3, 0;  total wire length 232,224 um
       timing: setup WNS -15.8 ps, TNS -171.9 ps at SS; hold WNS -0.3 ps at FF   (before the closure)
       route full: 44611 nets routed, 0 violations

   The timing is that of run 18's own trial in a session of its own, to the tenth of a ps.

Changes
=======

- ba73643: ``flow/route_full.tcl``. Where the routing rounds of a stage leave violations, the stage writes its
  results with a request beside them, and a session of its own destroys every signal wire, routes every net
  globally and in detail, and writes the stage's database, netlist, DEF, parasitics, reports and GDS again. The
  make recipes of the slice's clock closure, the top's hold stage, the ECO slice and the ECO top run it after their
  stage; without a request it changes nothing. ``BLOCK_VIEWS_DIR`` (``flow/load.tcl``) makes that session read
  the ECO slice's views and GDS for the ECO top.
- ba73643 and 2c0b552: ``flow/view_arcs.tcl``. Each delay table keeps the model's slope over the load and gives
  the derated measurement at the port's SDC load, late in the slow and typical views and early in the fast one.
  Each view session prints how far the model lay from the measurement and how far its tables moved. (ba73643 also
  stopped a view whose measurement without derates lay over 1 ps later than the model; the slice's slow view
  tripped it at ``ctx_rsp_rdata[44]``, and 2c0b552 reports the offset instead, since the table is moved to the
  measurement either way.)

- af33fcd: ``flow/scan_ends.tcl``, a stage of the top's closure between the threshold swaps and the hold stage. No
  scan chain may end on a synchronizer's first stage: the last flop of such a chain that is no first stage moves
  to its end, and the three nets whose scan pins change are routed again.

Invocations
===========

1. ``make signoff RECORD=--record`` from a clean checkout of 2c0b552 in ``/work/r19`` with an empty build folder
   (``/var/cache/npa/r19``, 15 cores, 47 GB), started at 04:09:50. Beside it ran the trial full route above (6
   threads, until 04:41) and one CI run of the same commit (4 jobs, 12 passed). At 08:27 the ECO top's sign-off
   was stopped, after its crossings failure, to free memory for a trial of ``flow/scan_ends.tcl`` on a copy of
   the closed top (``/var/cache/npa/se_test``); the trial was killed once by the kernel for memory (the
   sign-offs held 28 GB) and failed once for want of guides (the pins changed before the incremental global
   route started), and then routed clean. At 08:57 the invocation was stopped in the base top's sign-off, whose
   DRC was running, and before the own checks of the base revision and the hand-off; the ECO revision's own
   checks had run.
2. ``make -j 6 signoff-top signoff-own RECORD=--record`` from a clean checkout of af33fcd in ``/work/r19b`` on the
   same build folder, started at 08:57. The top's closure stamp changed with the new stage, so the top's
   closure, the new stage, the hold stage and the views ran again; no stage of the slice ran, and its sign-off
   ran again, since the top's sign-off waits for it. The ECO top was not built again. It was stopped at 10:19 in
   the top's sign-off (below).
3. At 8286a24, in ``/work/r19b`` on the same folder: ``flow/scan_ends.tcl`` once more on invocation 2's closed top
   (it renames the port's old net and writes the results again without routing), then the recipe commands of
   the hold stage, its full-route session and the three view sessions, the top's sign-off
   (``signoff run signoff/npa_top.toml -j 9 --record``) and ``make check-own`` beside it
   (``/var/cache/npa/r19_inv3.sh``), started at 10:20. Make would have run the top's closure from its swaps
   again, since the stage's file is an input of the closure's stamp; the swaps and the chain move are those of
   invocation 2.

Results of invocation 1
=======================

The base slice is run 17's and run 18's database (MD5 of ``final.odb`` 55816a17..., ``closed.odb`` d644ff27...)::

    slice:  synth 138 s, floorplan 58 s, global_place 311 s, place 117 s, cts 258 s, route 3502 s, closure 192 s,
            closure_clock 891 s, closure_clock_full 12 s (no request), abstract 46 + 40 + 40 s
    views:  fast: 252 delay tables; the model at the SDC's load lies 3.69 to 74.51 ps from the measurement
            without derates, and the tables move -85.58 to -14.67 ps
            slow: the model lies -6.58 to 0.79 ps from it, and the tables move 17.02 to 26.62 ps
    SIGNOFF PASS npa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      synth_cells=36472 power_mw=23.922 setup_slack_ns=0.006294 hold_slack_ns=0.003821

The top, on the new slice views, routed with 0 violations; its closure swapped 54 cells and the hold stage
found nothing to add::

    top:     synth 50 s, floorplan 64 s, global_place 425 s, place 262 s, cts 1390 s, route 3951 s, closure 742 s,
             closure_hold 85 s, closure_hold_full 11 s (no request), abstract 130 + 103 + 104 s
    route:   setup WNS -5.4 ps, TNS -15.3 ps at SS; hold WNS 14.3 ps at FF
    closure: setup WNS 21.0 ps, TNS 0.0 ps at SS; hold WNS 33.0 ps at FF
    clock:   5510 sinks, insertion 478.9 to 551.1 ps and skew 72.2 ps at SS, skew 97.8 ps at FF
    views:   fast: 1084 delay tables; the model lies 5.70 to 16.63 ps from the measurement, tables move
             -43.44 to -16.65 ps; slow: 0.01 to 0.15 ps, tables move 17.00 to 45.48 ps

The top's sign-off failed one check, which run 18's top had passed::

    FAIL  crossings    8 of 9 items passed, 512 s
          fail synchroniser/u_ctx_in_fifo.read_gray: u_ctx_in_fifo.read_gray[0] to
          u_ctx_in_fifo.g_sync[0].u_sync_read.first_stage: stage 1 of 2 must feed one flip-flop of its own clock
          and nothing else, and feeds scan_out[18], u_ctx_in_fifo.g_sync[0].u_sync_read.q

The stitching by place after global placement (``flow/scan_chains.tcl``) ended the clk_fab chain 18 on that
first stage; the new slice views changed the timing-driven placement, and with it the chain order. Until it was
stopped, the same sign-off had passed lock, size, design, structure, equiv, bench, coverage, gatesim, mutants,
grid, placement, rtl, routing, power, macros and lvs.

View against flat (``make view-flat CHECKS_DIR=build/checks_vf`` on this closed top, one ``sta`` session a
corner; the fast view is the one that run 18 found 7.9 to 9.8 ps late)::

    corner  smp_data[0] setup  smp_data[0] hold  tap_data[0] clock to output  ctx_in_data[0] setup / hold  ctx_out_data[0] clock to output
    SS      -132.46 = flat     244.65 = flat     656.85 (flat 659.07, -2.22)   62.50 / 4.44 = flat           386.02 (flat 388.34, -2.31)
    TT      -119.29 = flat     198.68 = flat     469.05 (flat 470.63, -1.58)   38.62 / 8.70 = flat           284.60 (flat 286.18, -1.59)
    FF      -112.46 = flat     174.04 = flat     317.67 (flat 318.78, -1.11)   25.12 / 11.56 = flat          199.66 (flat 200.73, -1.07)

The check arcs equal flat timing to 0.01 ps at all three corners. The clock-to-output arcs lie 1.1 to 2.3 ps
earlier than flat timing: pessimistic for hold at FF, where run 18's view was 7.9 to 9.8 ps late, and 2.2 to
2.3 ps optimistic for setup at SS (run 18: 1.4 to 3.5 ps). The remaining gap at SS is not examined; each delay
table keeps the model's slope over the load, which carries no derate, so a pin driving more than the SDC's 4 fF
is one place where it can come from.

The ECO slice: its first routing round left 116 violations, and the full route in a session of its own routed
clean; the base's closure then met timing in the flow, but sign-off failed three checks::

    eco: 151 cells added, 6 cells dead; u_datapath.diagonal_fits_s16 cone of 121 cells
    eco: 116 violations left after round 1, full route requested in build/eco/slice/eco_route.full_request
    route full: 44611 nets routed, 0 violations                              (eco_full 2639 s)
    eco_closure: 10 cells swapped; setup WNS 18.3 ps, TNS 0.0 ps at SS; hold WNS 2.3 ps at FF
    FAIL  slack   hold/func/FF and hold/shift/FF: -0.000294 ns, u_datapath.g_matrix_pipe[9].held[28]$_DFF_P_/QN
                  to u_datapath.taps_new_s15[24]$_DFF_P_/SI (a shift link of the base)
    FAIL  equiv   1 of 4881 registers' next states differ from the synthesised netlist:
                  u_datapath.diagonal_fits_s16 (with a counterexample)
    FAIL  rtl     106 of 4926 registers' next states differ from the RTL: u_datapath.g_share_4.u_mul_5.product[10]
                  and 105 more; 6 registers of the RTL have no partner: u_datapath.e3_rows[2], [1], [0],
                  u_datapath.g_share_4.u_mul_5.operand_b[22], u_datapath.seed_s9[8] and 1 more
    SIGNOFF FAIL npa_slice_eco (not signed off): 26 passed; failed: equiv, rtl, slack
      synth_cells=37157 power_mw=23.988 setup_slack_ns=0.009025 hold_slack_ns=-0.000294

The patch (``scripts/eco_patch.py``, ``patch.rpt``) reuses 120 existing nets for the new cone, 105 matched in
structure and 15 on equal simulation words only, which its report says need the equivalence proof; the proof
finds ``diagonal_fits_s16`` different, so at least one of the 15 is a wrong match. The patch with structural
matches only (``--exact``) needs 378 cells, over the 300-cell budget of the ECO goals. The RTL check's 106
registers of ``u_mul_5`` lie outside the patch's changed endpoints; their cause is not found. Release 1.0's ECO
slice (run 16, 40 cells added) passed both checks; since then the RTL (context port) and with it the synthesis
of the base changed.

The ECO top was built on that slice (``eco`` 615 s, no flag-path buffer, ``eco_full`` no request); its
sign-off was stopped after the same crossings failure as the base top, to free memory for the trial below.
The ECO revision's own checks then ran on it: flat timing failed hold at FF in mode func (-2.8 ps at
``tap_data[15]`` from ``g_slice[0].tap_word[15]``) and in mode shift (-0.3 ps), and the flat clock skew at FF
was 119.4 ps (limit 100 ps). The top's hold stage had timed the core outputs against its estimate of the whole
design's mean clock arrival at FF, 304.1 ps, and the flat sinks' early arrivals have a mean of 309.0 ps; with
its reference that estimate gave those outputs about +10 ps.

Results of invocation 2
=======================

The base slice's sign-off at af33fcd passed again (28 checks, the same figures). The top's closure gave the same
54 swaps and timing as in invocation 1, and the new stage moved the end of chain 18::

    closure:    setup WNS 21.0 ps, TNS 0.0 ps at SS; hold WNS 33.0 ps at FF                     (907 s)
    scan ends:  chain 18 ended on u_ctx_in_fifo.g_sync[0].u_sync_read.first_stage, u_ctx_in_fifo.write_gray[0]
                moves to its end; 3 nets routed again, 0 violations                           (1301 s)
                first_stage/SI hold 60.8 ps at FF, write_gray[0]/SI hold 118.2 ps at FF
    timing:     setup WNS 13.2 ps, TNS 0.0 ps at SS; hold WNS 32.5 ps at FF  (with scan_en free, as the hold
                stage times it; the worst setup endpoints are SE pins of the counters, 36.5 ps)

The stage's new extraction of the whole top gave the hold stage other figures than invocation 1's: the whole
design's mean clock arrival at FF 311.9 ps against 304.1 ps, the reference register at 274.9 ps against 265.4
ps, and four standard-cell pins on two nets over the 288 ps slew target at SS, which invocation 1's extraction
had not shown. The hold stage added two slew buffers and routed four nets (48 violations after the first
iteration, 0 after the second; 2195 s). Why the two extractions of the same wires differ is not examined.

The top's sign-off then failed its structure check::

    FAIL  structure    6 of 7 items passed, 89 s
          fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[18]

and the flat timing check found three nets of the chain end without full parasitics. The stage had moved the
port off the net of its output buffer (``output6408``), and that net kept the name ``scan_out[18]``, which the
written netlist reads as the port: two drivers. 8286a24 renames such a net.

Results of invocation 3
=======================

The stage renamed the net (``scan ends: net scan_out[18], which no longer carries port scan_out[18], is named
scan_ends_scan_out_18``) and wrote the results again; the hold stage found no miss and no slew target over
(``no hold miss on the closed database (worst 32.5 ps), no buffer added``, 132 s), and the views were written
again::

    views:  fast: 1084 delay tables; the model lies -6.15 to 17.83 ps from the measurement, tables move -45.29 to -5.55 ps
            slow: the model lies -29.69 to 0.25 ps from it, tables move 17.22 to 49.21 ps

The top's sign-off at 8286a24 passed lock, size, design, structure, equiv, bench, coverage, gatesim, crossings
(10 of 10 items), mutants, grid and macros, and failed lvs::

    FAIL  lvs          6 of 7 items passed, 1390 s
          fail opens: 1 of 61833 nets open: _00068_ (g_slice[1].u_counters.event_track[0]$_DFF_P_/QN on M1 at
          165.629 189.306 um does not reach hold30826/A)

Its remaining groups had not ended at the end of the session, and no figure of it is taken here. The flat timing check (``make check-own``
beside it) stopped on one net without parasitics, ``_00068_`` (``g_slice[1].u_counters.event_track[0]`` QN, five
pins): it has no wire in the closed database. Invocation 2's hold stage had routed the nets of its two slew
buffers with 0 violations reported and left that net open; the scan-ends trial's database, the same top before the
hold stage, has its wire. So the top of invocation 3 is not a closed layout. 5a7f699 counts such a net as a
routing violation (``unrouted_nets`` in ``flow/eco_route.tcl``; on this top it names ``_00068_`` alone, on the
trial's top, the base slice and the ECO slice none), so that the stage asks for the full route in a session of
its own instead; no top has been laid out with it.

Own checks that ran on this top: SLVT (slice 10.19%, top 6.41%), outline (widest channel 5.958 um), four-state
and the slice's scan shift pass; flat timing and the flat clock check did not run to a figure. View against flat
on it (``CHECKS_DIR=build/checks_vf3``)::

    corner  tap_data[0] clock to output      ctx_out_data[0] clock to output   check arcs
    SS      664.93 (flat 667.38, -2.45)       390.49 (flat 393.04, -2.56)       equal to 0.01 ps
    TT      477.94 (flat 479.74, -1.80)       289.09 (flat 290.92, -1.83)       equal to 0.01 ps

What run 19 leaves open
=======================

- The top at the current commit: the hold stage's open net above; a layout of the top with 5a7f699 and the
  scan-ends stage, from its route or its closure, and its sign-off.
- The ECO slice's equiv, rtl and slack failures (Results of invocation 1).
- The two extractions of the same top's wires that gave the hold stage different clock arrivals and slews.
- The slow view's clock-to-output arcs 2.2 to 2.6 ps earlier than flat timing.
- The flat clock skew at FF (pending since release 1.0) and the flat hold of the core outputs at FF, which the
  ECO revision's own checks on invocation 1's top found at -2.8 ps.

