===================================
Slice clock tree and global route
===================================

Run 6 took the placed slice of the interval-4 RTL (commit ebcbb28) through the clock tree and global route with the
stage scripts of commit ae8fa36.

The tree for ``clk_core`` uses SLVT buffers (318 ``BUFx12`` and 153 ``BUFx8``), clusters of 20 sinks within 30 um,
and hangs the four macro clock pins on the register tree through a ``BUFx16f`` of their own. The figures count from
the ``clk_core`` pin over every flop and macro clock pin:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - budget
   * - insertion, min / mean / max
     - 228.8 / 257.6 / 283.3 ps
     - 124.2 / 140.8 / 160.9 ps
     - 300 ps in the slice
   * - skew over 4,879 flops and 4 macro clock pins
     - 54.6 ps
     - 36.7 ps
     - 100 ps over the design

The macro clock pins first arrived at 350 ps, late against the flops, because they hung one level below the
register tree's last buffers. Moving their buffer's input up one level brought them to 301 ps (matrix macro) and
283 ps (taps macro).

After the tree, with the SDC read again and setup and hold repaired on placement parasitics, setup was -2.0 ps
(TNS -6.6 ps, ``stage_valid[3]`` to the product register of multiplier 3) and hold +8.8 ps at FF, with 40,453 cells,
11.0% SLVT and 49.9% utilization. Global route found no overflow at 24% usage (M2 42%, M3 27%, M4 29%); its
parasitics first read -91.2 ps of setup and -10.5 ps of hold, and two repair rounds brought them to +0.3 ps and
+10.0 ps.

The routed slice and its sign-off run are in ``slice-routed.rst``.
