=====================================================================
Run 21: the core outputs held beyond the estimate of the mean clock
=====================================================================

Run 21 takes run 20's flat hold miss at the core outputs (``tap_data[15]`` -0.6 ps at FF, ECO revision -3.1 ps)
on a copy of run 20's top folder (``/var/cache/npa/r21``; the slices, ECO slice and ECO trees are run 20's, by
link). Its stages ran by their recipe commands in ``/work/r21``.

Cause
=====

The hold stage (``flow/closure_hold.tcl``) holds the core outputs (``tap_*`` and the core scan outputs) against its
estimate of the whole design's mean clock arrival, from the slices' views, and adds buffers only where a path then
misses. On run 20's top the estimate was 311.9 ps at FF and the flat check's reference 314.7 ps, so
``tap_data[15]``, at +2.3 ps against the estimate, missed by 0.6 ps in the flat check. In the ECO revision the
slice's tree, routed again in full, moves the flat mean to 317.3 ps.

Change
======

a11f2ac: ``closure_hold_core_margin_ps`` (5 ps unless a design sets it) moves the core outputs' hold requirement
that much beyond the estimate, and the repair's own 5 ps margin comes on top.

Invocations
===========

1. ``/var/cache/npa/r21_top.sh`` (the hold stage, its routing session and the three views) on the copy of run 20's
   closed top, at a11f2ac, from 15:55.
2. ``/var/cache/npa/r21_ecotop.sh``: the ECO top on that top and run 20's ECO slice, and its views.
3. ``make check-flat-timing`` and ``make eco-flat-timing``, the sign-off of the base top
   (``signoff run signoff/npa_top.toml -j 8 --record``) and of the ECO top (``-j 6``), then the other own checks,
   the views against flat timing and ``make handoff``.

Results
=======

The hold stage, again on run 20's closed top::

    closure hold: clk_core at FF: whole design's mean 311.9 ps (estimate), reference at 274.9 ps
    closure hold: core outputs' hold repaired 42.0 ps after the SDC's reference (37.0 ps of estimate and 5.0 ps
                  of margin)
    closure hold: worst hold slack -2.7 ps on the closed database
    closure hold: 0 slew buffers, 12 hold buffers, 24 nets routed, 0 violations        (1490 s)
    timing: setup WNS 13.2 ps, TNS 0.0 ps at SS; hold WNS 32.5 ps at FF
    route_full: no request; views 78 + 61 + 65 s

The ECO top on it: flag paths setup 454.4 ps at SS, hold 55.9 ps at FF; 0 cells added (340 s).

Own checks::

    base  flat timing  func SS setup +5.9 ps, hold +23.9 ps; func FF setup +238.2 ps, hold +3.8 ps (the slices'
                       shift links; no core output among the 20 worst); shift SS +305.8 ps, +23.9 ps; shift FF
                       +558.7 ps, +3.8 ps: PASS
          clock flat   clk_core SS 493.0 to 564.3 ps (skew 71.3 ps); FF 289.4 to 406.9 ps (skew 117.5 ps, FAIL)
          SLVT 10.19% slice, 6.40% top; outline, fourstate, scan shift of both levels, S7 (311.3 ps) and the
          mutant proofs pass
    ECO   flat timing  func SS +15.3 ps, +26.8 ps; func FF +240.3 ps, hold +1.5 ps (the ECO slice's macro input
                       wdata_in[18]); shift SS +305.5 ps, +26.8 ps; shift FF +559.8 ps, +1.5 ps: PASS
          clock flat   clk_core SS 497.9 to 573.4 ps (skew 75.5 ps); FF 289.4 to 413.4 ps (skew 124.0 ps, FAIL)

Views against flat timing on run 21's base top (``make view-flat``)::

    corner  smp_data[0] setup  smp_data[0] hold  tap_data[0] clock to output  ctx_in_data[0] setup / hold  ctx_out_data[0] clock to output
    SS      -139.60 = flat     253.58 = flat     664.79 (flat 667.24, -2.45)   61.71 / 6.09 = flat           390.49 (flat 393.04, -2.56)
    TT      -126.78 = flat     208.26 = flat     477.87 (flat 479.67, -1.80)   37.80 / 10.36 = flat          289.09 (flat 290.92, -1.83)
    FF      -120.71 = flat     184.43 = flat     325.30 (flat 326.61, -1.31)   24.44 / 13.39 = flat          203.61 (flat 204.91, -1.30)

Sign-off in ``/var/cache/npa/r21``. The first sign-off of the base top there (at 16:33) failed power, ir and levels
with an error: the copy of the folder had no ``build/signoff/npa_slice/report.json``, which those checks read for
the slice. With links to run 20's sign-off folders of the base slice and the ECO slice (same databases), both tops'
sign-offs ran again from 17:33::

    SIGNOFF PASS npa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      synth_cells=30218 power_mw=201.4 setup_slack_ns=0.013158 hold_slack_ns=0.032533
      setup/func/SS  +13.2 ps  u_ctx_engine.words[38] to g_slice[4].u_slice/ctx_req_wdata[38]
      hold/func/FF   +32.5 ps  u_ctx_out_fifo.g_entry[1].stored[61] to g_slice[2].tap_word[42]/SI
      output_hold/func/FF +45.0 ps at tap_data[29] (run 20: +37.3 ps at tap_data[15]); IR 1.94% and 1.89%
    SIGNOFF PASS npa_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
      synth_cells=30218 power_mw=201.89 setup_slack_ns=0.010257 hold_slack_ns=0.023319
      setup/func/SS  +10.3 ps  u_ctx_engine.words[4] to g_slice[4].u_slice/ctx_req_wdata[4]
      hold/func/FF   +23.3 ps  g_slice[7].u_config.cfg_lambda[12] to g_slice[7].u_slice/cfg_lambda[12]
      IR 1.94% and 1.89%; goals cells_added 0 (at most 100); frozen: 0 changes

``make handoff`` (with ``-o`` on the closed databases and views, as in run 20) wrote both revisions' folders in
``/var/cache/npa/r21/handoff``: the tops of run 21 and the slices of run 20. ``runs/signoff.csv`` holds run 21's
rows of both tops and run 20's of both slices.

Open after run 21
=================

- The flat clock skew at FF (117.5 ps, ECO revision 124.0 ps; ``signoff/pending``, clock_flat), the one own check
  that fails.
- One ``make signoff`` from a clean checkout at one commit, which would also close the top with 383b989's
  extraction for the first time.
