=====================
First routed top (T3)
=====================

Run T3 took the top of the current RTL (the reset controller with the eight-cycle fabric hold) from synthesis to
GDS, on the slice views of slice run 8. The stages ran by hand, one after the other with the flow's scripts and
settings, while the slice closure was still running; ``make`` therefore still sees the top as out of date, because
its floorplan stamp holds the views of run 8 and the slice's views were written again after closure (they differ
in the fifth digit of a few arcs). The lock-up latches carried the port's brackets in their names, which sign-off's
power check could not match in the parasitics, so ``runs/t3_rename_lockups.tcl`` renamed them in the routed top;
the stitching now names them without brackets.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 26 s
     - 30,218 cells of the top's own logic
   * - floorplan, global placement, placement
     - 10 min
     - M1 to M2 rail vias at 0.54 um: 575,000 V1 shapes instead of 7.3 million
   * - clock tree
     - 17 min
     - slice pins 259 to 269 ps, registers 481 to 517 ps, skew 83 ps at SS (estimate)
   * - route
     - 44 min
     - 0 violations, 460 mm of wire, router peak 17 GB; setup -46.4 ps, hold -35.0 ps, skew 136 ps
   * - closure
     - 7 min
     - 28 cells swapped; setup +29.5 ps, hold -13.2 ps, skew 80 ps at SS and 111 ps at FF

The extracted clock tree did not match the estimates it was balanced on. The top's registers came out about 40 ps
earlier against the slices, and the chains of the bottom row (slices 3 and 7) about 25 ps later than the others. The
closure now slows the early chains and then the register tree, level by level from the root, by swapping their
buffers to RVT, which needs no new wire. The register tree's own spread grew from 36 ps at the tree stage to 69 ps
after routing, which no swap of whole levels narrows.

Timing across both levels comes from the flat check (``make check-flat-timing``, both netlists and each level's
parasitics, one session per mode and corner):

.. list-table:: Flat timing, T3 with slice run 8 after closure
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func, SS
     - -64.7 ps (TNS -189.7 ps)
     - +4.3 ps
   * - func, FF
     - +246.7 ps
     - -25.2 ps
   * - shift, SS
     - +360.9 ps
     - +4.3 ps
   * - shift, FF
     - +606.9 ps
     - -25.2 ps

The worst setup paths end in the slices' ``u_ctx_port.waiting_hit`` (slices 0, 4 and 1, -64.7 to -32.3 ps) and on
register-file inputs (-14 ps). They start at the top's context engine, so the slice's 250 ps port budget is not
held once the slice's own clock arrives early against the top's. The hold misses are the configuration registers of
slices 7 and 3 into their slices (20 endpoints, down to -25.2 ps), where the slice's clock is late. Clock insertion
across every flop and register-file clock pin of the design is 468.8 to 560.0 ps with 91.2 ps of skew (44,566
sinks), within the 595 ps and 100 ps limits.

The full sign-off run (``signoff run signoff/npa_top.toml -j 8``, 57 minutes) ended in SIGNOFF FAIL with 19 checks
passed, LVS, DRC, routing, equivalence, bench, coverage and mutants among them::

    FAIL  gatesim      0 of 20 items passed (npa_mul.sv:114 assertion in the slices' RTL, seeds 1 to 3)
    FAIL  structure    ctx_out_data[63] constant, not listed
    FAIL  crossings    1762 crossings with no [[crossing]] entry
    ERROR power, ir    instance lockup_scan_out\[2\]:CLK not found in the parasitics
    FAIL  electrical   slew/func/SS: test_mode 0.5758 ns (at most 0.32)
    FAIL  parasitics   40 of 43375 loaded nets have no or partial parasitics (clknet_leaf_*_clk_core_regs)
    FAIL  slack        hold/func/FF: -0.015133 ns, 62 of 13157 endpoints; setup met (+19.4 ps)
    FAIL  clocks       slew/func/TT: 114.6 ps (at most 60), u_ctx_out.ctx_out_data[37]/CLK
    FAIL  sdc          output_delay/func: scan_out[*] [0, 0] ns against the mean clock arrival
    ERROR record       no row for npa_top

After the run the structure and crossing entries were added (``--only crossings,structure``: both pass), the
lock-up latches were renamed, and power and IR pass with ``--only power,ir`` (201.9 mW, 1.94% drop against the
2.0% limit), and the scan output budget went
back to [0, 0.05] ns with the SDC's 0 (early check only). What remains is in ``signoff/pending``.

Not done in this run: hold repair after routing (the closure swaps cells only), and a second full sign-off run after
the lock-up rename and the structure and crossing entries, which were checked with ``--only`` instead.

.. image:: npa_top_closed.png
