=====================
Top clock tree trials
=====================

The top's ``clk_core`` tree has to meet the slices' own trees. A slice's view gives its internal insertion as clock
tree paths of 195 to 269 ps at SS (127 to 175 ps at FF), so the top's registers must arrive about 232 ps after the
slice clock pins, and every arrival must stay within 595 ps of the port and 100 ps of every other. The port stands
at the north edge of the spine and the farthest slice pin lies 414 um away from it, which takes about 250 ps at SS.

We tried five structures on the placed top (trials on a copy of the database, at SS with placement parasitics and
the slice views of slice run 8). Skew here counts the top's registers and each slice's internal window (pin arrival
plus the view's clock tree paths); the figures across both levels come from the flat timing check.

.. list-table::
   :header-rows: 1

   * - trial
     - structure
     - slice pins ps
     - top registers ps
     - skew ps
     - result
   * - A
     - stock tree, slice pins as sinks with the views' insertion delay
     - 343 to 402
     - 621 to 709
     - about 170
     - 141 delay buffers; insertion 709 ps, over 595
   * - B
     - slice pins off the tree, BUFx8 chains every 60 um, registers delayed at the root
     - 316 to 330
     - 507 to 597
     - 91
     - insertion about 600 ps; the registers alone spread by 90 ps
   * - C
     - as B, BUFx16f chains every 110 um, early leaves trimmed
     - 261 to 275
     - 483 to 509
     - 88 (82 at FF)
     - met, but a leaf trim in front of a driver that also fed buffers delayed the whole tree on the next placement
   * - D
     - as C, mixed nets split, chains padded at their heads with small buffers
     - 232 to 256
     - 464 to 500
     - 97
     - the pads lightened the port's load and moved every chain
   * - E
     - as D, root buffer at the port, pads of the chain's own size
     - 259 to 269
     - 481 to 517
     - 83 (84 at FF)
     - kept

Trial A shows why the slice pins stay off the tree builder's net. It put the slices and the top's 111 clock gates on
one macro tree and balanced it against the registers through 141 delay buffers, which pushed everything late.

In trial B the tree builder's own register tree spread the top's registers over 90 ps, from gated and free branches
balanced coarsely and from a few long leaves. With the slices' internal window of 74 ps, no alignment fits both
inside 100 ps. The leaf trim of trial C puts a BUFx2 in front of the driver of every leaf whose latest register is
more than 25 ps early, in up to four rounds, which narrowed the registers to about 35 ps at the cost of some 800
buffers. Longer repeater spacing (110 um of BUFx16f instead of 60 um of BUFx8) took 55 ps off the slice pins.

The kept structure in ``flow/block_clock.tcl`` is:

- A root buffer at the port drives the tree builder's root and one repeater chain for each slice pin. Each chain has
  the same number of BUFx16f repeaters (four), spread along a path down the spine and across to the pin.
- Early leaves of the register tree are trimmed as in trial C. A net that also feeds other clock buffers moves only its
  registers behind a BUFx4 of their own.
- Chains are padded at their heads, with repeaters of their own size, to within 5 ps of the latest pin. Then the
  registers are delayed as a whole, or every chain is padded, until the middle of the registers' window meets the
  mean middle of the slices' windows within 5 ps.
- The tree builder's non-default rules come off every clock net, since the incremental global router met a negative
  edge usage (GRT-0228) during repair on the first routed trial.

The slice pins at 259 to 269 ps are above the 250 ps that the plan gave them, because of the distance from the port;
the whole design stays inside 595 ps. The first top route with the older structure stopped at GRT-0228 in the second
repair round, and an earlier one was stopped by the kernel at 30 GB during detailed routing while the slice routed
beside it. The top's M1 to M2 rail vias are now spaced at 0.54 um, to cut the 7.3 million V1 shapes that the router held for
the spine.
