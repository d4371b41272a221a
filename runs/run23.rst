=====================================================================
Run 23: the top closed with the test_mode tree of 2d75c8e
=====================================================================

Run 22 built both levels from an empty folder with the ``test_mode`` tree of 2d75c8e, and its top stopped in the
closure's hold stage (``runs/run22.rst``). Run 23 takes run 22's folder from the routed top on: the closure, the
hold stage, the top's views, the ECO top and the sign-off of both tops.

Invocations
===========

In a worktree with ``build`` linked to run 22's folder (``/var/cache/npa/r22``), whose slices, ECO slice and
routed top are run 22's:

1. ``make top-closure`` at c680053 from 17:04: the closure from the routed top (``final.odb``), the chain-end move,
   the hold stage and the full route that its routing requested.
2. At 2fc3ada, the stage that this recipe now runs after the full route, by its recipe command:
   ``CLOSURE_SOURCE=closed openroad -no_init -exit flow/closure.tcl``. It was started without
   ``QT_QPA_PLATFORM=offscreen``, which the Makefile exports, so its last session stopped at the layout picture
   after writing the parasitics and reports; ``flow/closure_extract.tcl`` was then run again by itself with the
   Makefile's environment and wrote them again, and the picture.
3. ``make top-abstract`` and ``make eco-top-signoff ECO_THREADS=6 RECORD=--record`` with ``-o`` on the closed top,
   the ECO slice and their stamps, since 2fc3ada changes ``flow/closure.tcl``, an input of every closure stage: the
   base slice and the ECO slice, run 22's, were not built again at this commit. Their closure runs ``closure.tcl``
   without ``CLOSURE_SOURCE``, which leaves it as it was.
4. ``signoff run signoff/npa_top.toml -j 9 --record``.

Results
=======

Top stages: closure 818 s, scan_ends 19, scan_ends_full 11, closure_hold 5573, closure_hold_full 2598, the closure
after the full route about 900 s.

The closure repeated run 22's (67 cells swapped; 686 to 834 s there). The hold stage at c680053 found two standard cell pins
over its 288 ps slew target at SS, both at the end of a long wire from a strong driver::

    closure hold: net1283 is bound by its wire (driver 14.3 ps, worst load 350.8 ps), no driver size
    closure hold: net1290 is bound by its wire (driver 14.0 ps, worst load 292.4 ps), no driver size
    closure hold: net1283 (driver 14.3 ps, worst load 350.8 ps over 155 um) takes 1 repeaters: slew_repeater_11
    closure hold: net1290 (driver 14.0 ps, worst load 292.4 ps over 148 um) takes 1 repeaters: slew_repeater_22

``net1283`` and ``net1290`` run from ``wire1283`` and ``wire1290`` (BUFx16f, at y = 270 to 278 um) over M3 to
``g_slice[7].u_decoder.word[8]`` and ``word[1]`` (y = 123 um); the wire's delay on ``net1283`` was 115.9 ps. No
hold buffer was needed (worst hold +5.1 ps with the core outputs' shift). Four nets were routed, after one
DRT-1231 retry on ``net35301`` as in run 22. Each of the four routing rounds ended with one violation (first
iterations 101, 13, 37 and 113; before the third and fourth the wires of 14 and 79 nearby nets were destroyed),
always the same M2 short between the new net into ``word[1]``'s D pin and ``net15145`` on its SI pin, at
(339.155, 122.688). After the rounds the stage read setup +0.3 ps at SS and hold +33.3 ps at FF, and no standard
cell pin over 288 ps.

The full route of ``flow/route_full.tcl`` then routed all 62,308 signal nets again, clean (12,984 violations after
the first iteration, 0 after the seventh), and timing moved with the new wires: setup -31.2 ps at SS (TNS
-66.2 ps, five paths from ``u_ctx_engine`` through BUFx2, BUFx3 and BUFx5 drivers of long wires into slice pins), hold
+26.9 ps at FF. 2fc3ada runs the closure's threshold swaps once more on that database: 20 cells swapped (15 to
SLVT, among them drivers on four of those paths; 5 buffers of the slices' clock chains to RVT), and the closed top
reads setup +14.1 ps at SS, hold +26.8 ps at FF, clock insertion 478.5 to 551.0 ps with 72.5 ps of skew at SS and 93.6 ps at FF over the
top's 5,510 sinks.

Sign-off
========

``signoff run signoff/npa_top.toml -j 9 --record`` (3,510 s)::

    SIGNOFF PASS npa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS   +2.2 ps, u_ctx_engine.words[38]$_DFFE_PP_/QN to g_slice[4].u_slice/ctx_req_wdata[38]
    hold/func/FF    +21.2 ps, smp_data[51] to g_slice[3].u_decoder.word[3]$_DFF_P_/D
    slew/func/SS    0 pins over; worst _40228_/A1 0.3079 ns (at most 0.32)
    slew/shift/SS   0 pins over; worst _40228_/A1 0.3079 ns (at most 0.32)
    slew/func/FF    0 pins over; worst _43373_/A1 0.3043 ns (at most 0.32)
    drop/VDD        1.9351 % (at most 2);  drop/VSS 1.8893 % (at most 2)
    power_mw=201.52

``make eco-top-signoff ECO_THREADS=6 RECORD=--record`` (with ``-o`` as above): ECO top synthesis 43 s, eco 453 s
(0 cells added, removed or moved; flag paths setup 492.7 ps at SS, hold 58.1 ps at FF), eco_full 17 s (no
request), views 114 + 105 + 101 s, then sign-off::

    SIGNOFF PASS npa_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    setup/func/SS   +8.2 ps, u_ctx_engine.words[4]$_DFFE_PP_/QN to g_slice[3].u_slice/ctx_req_wdata[4]
    hold/func/FF    +21.2 ps, smp_data[51] to g_slice[3].u_decoder.word[3]$_DFF_P_/D
    slew/func/SS    0 pins over; worst _40228_/A1 0.3079 ns (at most 0.32)
    slew/shift/SS   0 pins over; worst _40228_/A1 0.3079 ns (at most 0.32)
    frozen          clock tree, pins, pin order and outline: 0 changes
    drop/VDD        1.94 % (at most 2);  drop/VSS 1.894 % (at most 2)
    power_mw=202.01

The ``test_mode`` tree on the closed top, read in OpenSTA with the stage's SDC and ``closed.spef`` at both
corners (the larger figure)::

    porttree_test_mode_chain_0 .. 2 A   16.2, 42.6, 50.0 ps
    porttree_test_mode_3_0 A            62.2 ps
    porttree_test_mode_2_0, 2_1 A       76.2, 66.7 ps
    porttree_test_mode_1_0 .. 1_3 A     72.9, 69.9, 71.5, 82.1 ps
    g_slice[0..7].u_slice/test_mode     56.3 to 67.9 ps

Sign-off's worst slew pin, ``_40228_/A1`` (307.9 ps at SS), is not on the tree. On run 22's route-stage SPEF the
tree's worst pin read 81.6 ps.

Not run
=======

- ``make check-own``, ``make eco-check`` and ``make handoff`` did not run: under ``make`` their stages would have
  built the closed top again, whose closure's inputs 2fc3ada changed. Two of the own checks ran by themselves,
  with the same ``-o`` flags, on the base top::

      PASS flat timing func/ss: setup WNS 6.2 ps (TNS 0.0 ps), hold WNS 23.9 ps, 45065 clock sinks
      PASS flat timing func/ff: setup WNS 221.9 ps (TNS 0.0 ps), hold WNS 3.8 ps, 45065 clock sinks
      PASS flat timing shift/ss: setup WNS 344.0 ps (TNS 0.0 ps), hold WNS 23.9 ps, 45065 clock sinks
      PASS flat timing shift/ff: setup WNS 596.3 ps (TNS 0.0 ps), hold WNS 3.8 ps, 45065 clock sinks
      PASS clock flat clk_core (SS): 44566 sinks, insertion 485.7 to 557.9 ps, skew 72.2 ps
      FAIL clock flat clk_core (FF): 44566 sinks, insertion 286.2 to 399.8 ps, skew 113.6 ps (limit 100 ps)

  The FF skew is the pending miss of the README (run 21: 117.5 ps).
- A routing session of its own for the nets of the hold stage's last short, in place of the full route, was
  started as a probe on a copy of the stage's database and stopped at its first iteration (12 violations) once the
  full route had ended clean; whether it would have routed clean is not known.
- The base slice and the ECO slice were not built again at 2fc3ada.
