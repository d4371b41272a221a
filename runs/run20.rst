=====================================================================
Run 20: the top's closure again, the ECO patch proved, the ECO closure's hold
=====================================================================

Run 20 takes the open items of run 19 on run 19's own build folder (``/var/cache/npa/r19``): the base slice and the
top's route are run 19's, the top's closure runs again from that route, and the ECO revision is built again on
them. Every stage ran by its recipe commands, by hand, in worktrees of this session's commits (``/work/r20``,
``/work/r20run``, ``/work/r20eco``), since make would have started the slice's closure again for a changed input
of its stamp (``flow/eco_route.tcl``) and, behind it, the top's route. No ``make signoff`` from a clean checkout
ran in this run.

Causes found
============

1. The ECO patch's wrong match. ``scripts/eco_patch.py`` reused 15 nets of the routed slice that it matched on
   equal simulation words only. Asked for a proof of each (z3 on a miter of the two cones over the shared
   register outputs and ports), 8 of the 1,480 pairs that the planning met were refuted, among them the net that
   run 19's patch had used (``_31751_``), which made ``u_datapath.diagonal_fits_s16`` differ from the ECO
   synthesis.
2. The ECO slice's rtl check. Six registers of the ECO RTL have no partner in the layout: bit 8 of the reciprocal
   seed in S8, S9 and S10 (1 in every table entry, 257 to 508, so synthesis folds it into the multipliers; the
   check names two of them by the multipliers' operand wires, ``u_mul_5.operand_b[22]`` and
   ``u_mul_7.operand_b[26]``) and bits 2 to 0 of ``u_mul_10``'s sum row (named ``e3_rows[2:0]``), which feed only
   bits of the n11 sum that nothing reads. The check left them free at the start, and every one of the 106
   differing registers of ``u_mul_5``'s product lies behind them. A Yosys read of both RTL revisions with the
   check's own commands gives seed bit 8 as a constant in both. Why the base slice's check pairs them and the
   ECO's does not is not known.
3. The ECO slice's hold. Its first routing round leaves violations, so its last resort routes every net again,
   clock nets too, and the base's hold margin does not carry over: in this run a shift link driven straight from
   an LVT flop's QN (``g_matrix_pipe[13].held[20]`` to ``g_variance_pipe[9].held[1]/SI``) missed hold by 2.2 ps
   at FF after the closure's setup swaps. The closure's threshold hold stage had never run on a database with
   paths to mend, and it failed three ways there: it crashed OpenSTA reading a path after a swap
   (``Path::prevArc``), it looked instances up by STA's names, whose brackets the database escapes, and found
   none, and ``replace_cell`` refused the scan flops, which are dont_use.
4. The top's open net. The hold stage's slew buffers leave ``_00068_`` (``g_slice[1].u_counters.event_track[0]``
   QN to four buffers) without a wire, as in run 19's invocation 2, with no other violation. Since 5a7f699 that
   asks for the full route of the top, over an hour, which routes every wire again.

Changes
=======

- b8d1365: ``scripts/eco_patch.py`` keeps each node's truth table and inputs and proves, with z3, every pair of
  literals that differ in structure but not in simulation before it relies on them: reused nets, resubstitution
  choices, the changed-endpoint test, register renames and the routed netlist's check against the base synthesis.
  An undecided or failed solver run proves nothing. A last check evaluates the patched functions from the routed
  nets and the added cells and asks the solver at every changed endpoint. ``tests/eco_patch/run.sh`` (a CI step)
  builds an aliasing case: with the proofs 2 matches are refuted; planned on simulation words alone, the patch's
  own check fails at ``r2``. The same commit gives the ECO revision's closure a hold stage with a 5 ps margin.
- 6995eaf: ``signoff/npa_slice_eco.toml`` lists the six registers of cause 2 under ``[[retimed]]``, with their
  reason. What they feed rests on the check's random runs; equiv proves the layout against the ECO synthesis in
  full.
- 4d7ad1a: ``flow/closure.tcl``'s hold stage reads every path's output pins before any swap, finds instances from
  STA's cells, and lets a launching scan flop move to RVT.
- 67e92ea: a stage's routing request counts its open nets on a second line, and where they are all of its
  violations, ``flow/route_full.tcl`` first routes just those in a session of its own with every other wire kept;
  the full route follows only if that leaves a violation.

Invocations
===========

1. The top's closure from run 19's route, ``/var/cache/npa/r20_top.sh`` in ``/work/r20run`` (b8d1365), started at
   12:04 (a first start at 11:44 in ``/work/r20`` was lost when ``flow/closure.tcl`` was edited in that worktree
   while OpenROAD read it): closure, scan ends and the hold stage. The hold stage left ``_00068_`` open and asked
   for the full route; that session was stopped after four minutes.
2. ``/var/cache/npa/r20_top2.sh`` in ``/work/r20run`` with the files of 67e92ea: the request rewritten as the
   stage at 67e92ea writes it (one violation, one open net), ``flow/route_full.tcl`` and the three view sessions.
3. The ECO slice: ``make eco-slice-route eco-slice-views ECO_THREADS=6`` in ``/work/r20`` (b8d1365) from 11:52: the
   new patch, the ECO stage, the full route; its closure crashed (cause 3). The closure and the views ran again by
   hand at 4d7ad1a (``/var/cache/npa/r20_eco2.sh``).
4. The ECO top, ``/var/cache/npa/r20_ecotop.sh`` in ``/work/r20eco`` (4d7ad1a with the route files of 67e92ea), on
   the base top of invocation 2 and the ECO slice of invocation 3: the ECO stage, its routing session and the
   views.
5. Sign-off, with ``--record``: the base top (``signoff run signoff/npa_top.toml -j 8``, ``/work/r20run``), the ECO
   slice and the ECO top (``-j 4``, ``/work/r20eco``).

Results
=======

The base slice is run 19's database (``closed.odb`` MD5 d644ff27..., as in runs 17 to 19). Its sign-off ran again
in this folder::

    SIGNOFF PASS npa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      synth_cells=36472 power_mw=23.922 setup_slack_ns=0.006294 hold_slack_ns=0.003821

The top, from run 19's route (setup -5.4 ps at SS, hold +14.3 ps at FF)::

    closure       1002 s  54 cells swapped; setup WNS 21.0 ps at SS, hold WNS 33.0 ps at FF (the closure's extraction)
    scan_ends     1665 s  chain 18 ended on u_ctx_in_fifo.g_sync[0].u_sync_read.first_stage, write_gray[0] moves to
                          its end; 3 nets routed, 0 violations; setup WNS 13.2 ps, hold WNS 32.5 ps
    closure_hold  2642 s  mean clock arrival at FF 311.9 ps (estimate), core outputs held 37.0 ps after the SDC's
                          reference; 2 slew buffers, 0 hold buffers, 4 nets routed, 0 violations and one net
                          without a wire (_00068_), full route requested
    (stopped)             the full route's session, after 4 minutes (invocation 1)
    route_full    1702 s  the open nets' session: 1 net routed, violations 3 then 0, every other wire kept
    views         121 + 99 + 120 s; fast: the model lies -6.15 to 17.83 ps from the measurement, tables move
                          -45.29 to -5.55 ps; slow: -29.69 to 0.25 ps, tables move 17.22 to 49.21 ps

    SIGNOFF PASS npa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      synth_cells=30218 power_mw=201.4 setup_slack_ns=0.013158 hold_slack_ns=0.032533
      setup/func/SS  +13.2 ps  u_ctx_engine.words[38] to g_slice[4].u_slice/ctx_req_wdata[38]
      hold/func/FF   +32.5 ps  u_ctx_out_fifo.g_entry[1].stored[61] to g_slice[2].tap_word[42]/SI
      output_hold/func/FF +37.3 ps at tap_data[15]; IR 1.94% (VDD) and 1.89% (VSS); data slew at most 315 ps at
      SS (porttree_test_mode_1_1/A, limit 320 ps); clock slew 28.5 ps at TT; port skew 35.4 ps at SS

The ECO slice, on that base slice::

    patch          152 cells; 1,472 proofs, 8 refuted, 0 undecided; 14 nets reused after a proof, 105 by
                   structure; the patch proved at all 21 changed endpoints
    eco           3248 s  157 cells added, 6 removed, 0 moved, 517 nets routed; 100 violations left after round 1
    eco_full      3184 s  every wire destroyed, 44,612 nets routed, 0 violations
    eco_closure    216 s  (4d7ad1a) before: setup -13.9 ps, hold -4.5 ps; 12 cells swapped, 3 launching flops
                   to RVT for hold; after: setup WNS 15.3 ps at SS, hold WNS 5.1 ps at FF
    SIGNOFF PASS npa_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      synth_cells=37157 power_mw=23.982 setup_slack_ns=0.006333 hold_slack_ns=0.00511
      rtl: 7 of 7 items; not a full proof: 125 of 15,110 compare points rest on 20,000 random cycles
      equiv: 6 of 6 items; frozen: 5 of 5 items (clock tree, pins, pin order, outline unchanged)
      goals: cells_added 159 (at most 300), cells_moved 0 (at most 1000); cells removed 8, resized 18

The ECO slice's first closure run (invocation 3, at b8d1365) crashed in the hold stage; a second, with the paths
read before any swap but the instances still looked up by name, slowed nothing and ended with hold -2.2 ps at FF. A probe on that
database gave, for an LVT to RVT swap of the two launching flops, hold +9.0 and +8.5 ps at their links and
setup through them from 425 to 385 ps and from 835 to 809 ps.

The ECO top, on the base top and the ECO slice::

    eco            629 s  flag paths setup 454.4 ps at SS, hold 55.9 ps at FF; 0 cells added, 0 nets routed
    eco_full        13 s  no request
    SIGNOFF PASS npa_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
      synth_cells=30218 power_mw=201.89 setup_slack_ns=0.010257 hold_slack_ns=0.023319
      setup/func/SS  +10.3 ps  u_ctx_engine.words[4] to g_slice[4].u_slice/ctx_req_wdata[4]
      hold/func/FF   +23.3 ps  g_slice[7].u_config.cfg_lambda[12] to g_slice[7].u_slice/cfg_lambda[12]
      IR 1.94% (VDD) and 1.89% (VSS); goals cells_added 0 (at most 100); frozen: 0 changes

Own checks (``make check-own`` and ``make eco-check``)::

    base  flat timing  func SS setup +5.9 ps, hold +23.9 ps; func FF setup +237.8 ps, hold -0.6 ps (FAIL,
                       tap_data[15]); shift SS +306.5 ps, +23.9 ps; shift FF +558.7 ps, +3.8 ps
          clock flat   clk_core SS 493.0 to 564.3 ps (skew 71.3 ps); FF 289.3 to 406.9 ps (skew 117.6 ps, FAIL);
                       clk_fab 163.1 to 174.8 ps and 105.2 to 119.6 ps
          SLVT 10.19% slice, 6.41% top; outline, fourstate, scan shift, S7 (311.3 ps at fraction_s7[7]) and the
          mutant proofs pass
    ECO   flat timing  func SS +15.3 ps, +26.8 ps; func FF +240.2 ps, hold -3.1 ps (FAIL, tap_data[15]; -1.1 ps at
                       tap_data[35]); shift SS +305.7 ps, +26.8 ps; shift FF +559.8 ps, +1.5 ps
          clock flat   clk_core SS 497.9 to 573.4 ps (skew 75.5 ps); FF 289.3 to 413.4 ps (skew 124.1 ps, FAIL)
          scan shift, SLVT, outline and fourstate pass

The flat hold misses sit at the core outputs, against the flat reference at the whole design's mean clock arrival
(314.7 ps at FF; ECO 317.3 ps): the hold stage's estimate of that mean was 311.9 ps, and it adds hold buffers only
where a path misses, so ``tap_data[15]`` kept +2.3 ps against the estimate (``signoff/pending``, flat_timing).

Views against flat timing on the base top (``make view-flat``, one ``sta`` session a corner)::

    corner  smp_data[0] setup  smp_data[0] hold  tap_data[0] clock to output  ctx_in_data[0] setup / hold  ctx_out_data[0] clock to output
    SS      -139.73 = flat     253.72 = flat     664.93 (flat 667.38, -2.45)   61.71 / 6.09 = flat           390.49 (flat 393.04, -2.56)
    TT      -126.91 = flat     208.39 = flat     477.94 (flat 479.74, -1.80)   37.80 / 10.36 = flat          289.09 (flat 290.92, -1.83)
    FF      -120.83 = flat     184.55 = flat     325.35 (flat 326.66, -1.31)   24.44 / 13.39 = flat          203.61 (flat 204.91, -1.30)

The same six arcs of the ECO top's views against flat timing of the ECO top with the ECO slice (``make
eco-view-flat``) came out the same as the base's to 0.01 ps at all three corners: the ECO top's database is the base
top's, and these arcs end at the top's own registers and ports.

``make handoff`` (with ``-o`` on the eight closed databases and views, so that make would not start their stages
again for changed stamp inputs) wrote both revisions' folders from these databases.

``runs/signoff.csv`` holds run 20's rows of all four configurations (``--record``).

Open after run 20
=================

- The flat hold of the core outputs at FF (above; ``signoff/pending``, flat_timing) and the flat clock skew at FF
  (117.6 ps, ECO revision 124.1 ps; ``signoff/pending``, clock_flat).
- One ``make signoff`` from a clean checkout at one commit with all four configurations passing.
- The ECO slice's rtl check rests on ``[[retimed]]`` for six registers, and why the base slice's check pairs them
  without it is not known; in a trial on run 19's ECO slice, whose patch was wrong at ``diagonal_fits_s16``, the
  check's random runs passed it.
- Why the ECO slice's first routing round leaves about 100 violations, and why the closure's extraction of the top
  reads 7.8 ps more setup than the scan-ends stage's extraction of nearly the same wires.
