===========================
First routed slice sign-off
===========================

Run 7 took the slice of commit ebcbb28 through the clock tree, routing and GDS with the stage scripts of commit
ae8fa36, then through the whole sign-off, ``signoff run signoff/npa_slice.toml``. The verdict was SIGNOFF FAIL:
25 checks passed and three failed (gatesim, structure, record).

.. list-table:: Routed figures (sign-off's own)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +3.2 ps
   * - hold slack, FF
     - +3.2 ps
   * - clock latency, skew
     - 262 ps, 62.8 ps
   * - clock slew at the pins
     - 54.9 ps (limit 60)
   * - router violations, DRC
     - 0, 0 (12,087 markers of rules that stock blocks also break, not judged)
   * - IR drop
     - 0.85% (limit 1.0%)
   * - power
     - 23.8 mW on the workload
   * - die, utilization
     - 12,834 um2, 50.2%
   * - logic cells
     - 33,757

Detailed routing took 38 minutes on eight threads; its violations fell from 13,724 after the first pass to 0 after
the sixth. The whole slice flow took about 65 minutes and the sign-off run 12.

The hold margin of 10 ps held through global route but came out at 3.2 ps after extraction. Flat timing reads hold
inside a block 4 to 6 ps worse than the block alone, so the slice needs more hold margin before the top is timed
flat.

Failing checks:

- gatesim. Every run fails on the synthesized and on the final netlist from every random start, while the same
  runs pass on the RTL. The first error is ``core cycle 1: slice 4: unexpected taps word f4f22f896e5ae``, followed by
  taps words from every slice in the first eight cycles. Taps words seen before reset has acted are being judged,
  either because the bench checks ``tap_valid`` from the first cycle or because the taps registers do not clear
  within the first reset cycles from a random state. Not yet diagnosed further.
- structure. ``spare_out`` is a constant output by design; it is now listed under ``[[allow]]`` with its reason.
- record. ``runs/signoff.csv`` has no row yet; it is written by a run with ``--record`` once the slice passes.

.. image:: npa_slice_routed.png
