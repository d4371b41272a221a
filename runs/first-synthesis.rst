===============================
First synthesis and the interval
===============================

The slice was synthesized at full size from the first RTL, at both values of ``UPDATE_INTERVAL``, with the flow's
own script (``flow/synth.tcl``, ABC mapping for delay over LVT, RVT and SLVT cells, flops mapped to ``DFFHQNx1``).

.. list-table::
   :header-rows: 1

   * - level
     - interval
     - cells
     - planned
     - locked ceiling
   * - slice
     - 2
     - 39,732
     - 27,000
     - 54,000
   * - slice
     - 4
     - 36,611
     - 27,000
     - 54,000
   * - top, own logic
     -
     - 30,234
     - 12,000
     - 24,000

Interval 4 comes nearer the planned 27,000 cells, so it is the module default. The saving is the four multipliers
that interval 4 no longer needs (ten in place of fourteen). Both counts stand 36% and 47% above the estimate. About
5,000 of the cells are the inverters behind the ``QN``-only flops and 3,000 are buffers from the mapper.

The top's own logic is 2.5 times its estimate and 26% above its ceiling of 24,000, although within the 36,000 that
the size check allows (1.5 times the ceiling). The 3,072 counter flops (96 counters of 32 bits), their read
multiplexer and the three FIFOs make up most of it.

What is open:

- The top's own count is above the locked figure of 24,000. The size check allows 1.5 times that figure, so it
  passes, but the estimate of 12,000 is missed by a factor of 2.5. Sharing one 1/lambda divider across the slices
  and narrowing the status read path are the known ways to bring it down.
- The slice count includes neither scan nor the clock tree; scan swaps flops in place and adds no cells.
