========================
Slice run 8 and closure
========================

Run 8 took the slice of the current RTL (unchanged since commit ebcbb28) through the flow again with the hold
repair after the tree raised from 10 to 20 ps, because flat timing reads hold inside a block 4 to 6 ps worse than
the block alone and run 7 had ended at +3.2 ps. The run added 7,081 hold buffers in the tree stage, most of them on
scan inputs, and took the slice from 40,960 to 44,855 cells and from 50.2% to 52.5% utilization. It routed with
no violation in 47 minutes.

Its sign-off run failed two checks, and passed the 25 others, gatesim among them now that the bench no longer
judges words before the power-on reset has reached the slices:

- slack: setup -1.3 ps at SS on ``u_datapath.stage_valid[14]`` to ``u_mul_9.product[16]``, two endpoints, 2.2 ps in
  all. The path starts on a flop that the tree clocks 51 ps later than the capture flop, through a 30-load enable tree.
- electrical: one net broke the 320 ps slew limit at SS (334 ps at ``u_stage_gate[7]`` ENA, driver ``_41541_``).

Closure is a stage of its own on the routed database (``flow/closure.tcl``). Our first closure repaired with
buffers and resizing, legalized and rerouted the touched nets incrementally. The router then met hundreds of
violations against the existing wires and stopped twice with DRT-1231 on a scan input that the repair had not
touched (``u_datapath.g_variance_new_pipe[15].held[1]`` SI), with cells locked and with pin access run first. The
kept closure only swaps cells to SLVT: the driver of the slow net, then the resizer's VT moves on the failing setup
paths. A swap keeps the footprint and the pins, so every wire stays as routed, and the stage checks that no cell has
moved, come or gone.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - after closure
   * - setup WNS, SS
     - -1.3 ps
     - +7.4 ps
   * - hold WNS, FF
     - +14.2 ps
     - +14.2 ps
   * - slew violations, SS
     - 1 net
     - 0
   * - cells swapped
     - -
     - 6
   * - clock insertion, SS
     - 226 to 292 ps
     - 226 to 292 ps
   * - skew SS / FF
     - 66.0 / 38.6 ps
     - 66.0 / 38.5 ps
   * - stage time
     - 47 min (route)
     - 3 min

The views written after closure differ from those of run 8 only in the fourth or fifth decimal of a few arcs (for
example 112.30346 against 112.29275 ps), which come from the new extraction. The top of run T3 was built on the
views of run 8, before the closure, and was not rebuilt for these differences, so ``make`` would take the top again
from its floorplan.
