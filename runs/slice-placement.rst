=======================================
Slice placement and the multiplier tree
=======================================

The first placed slice (run 0a) missed setup by 308 ps at SS. Its worst paths all ended in the first cycle of a
shared multiplier::

    Startpoint: u_datapath.reciprocal_s12[8]$_DFF_P_
    Endpoint: u_datapath.g_share_2.u_mul_9.partial_low[30]$_DFF_P_
    ...   v _47033_/Y (MAJx2_ASAP7_75t_L)
    ...   v _47034_/Y (MAJx2_ASAP7_75t_L)
    ...   v _52389_/Y (MAJx2_ASAP7_75t_L)
                            1255.1   data arrival time
                             946.8   data required time

The multiplier's first cycle formed two half-width products, each with its own carry-propagate adder. Yosys mapped
each product with carries passed from column to column, and ABC did not rebalance them, which left about 21
majority gates in series. Allowing SLVT cells and a tighter ABC delay target (runs 0b and 0c) only brought the miss
down to 150 ps, so the cause was in the structure, not the mapping.

The fix was in the RTL. ``npa_mul`` now forms radix-4 Booth rows and reduces them with a row-level carry-save tree
to a sum row and a carry row, which are registered. Each result's second cycle reduces the carry-save pairs with
its other terms in one tree and ends in a single adder, which Yosys maps as a Brent-Kung adder.

.. list-table::
   :header-rows: 1

   * - run
     - multiplier
     - cells
     - WNS ps
     - TNS ps
   * - 0a
     - two half products with adders
     - 45,884
     - -308.4
     - -127,313
   * - 1
     - Booth rows and carry-save tree
     - 38,793
     - +8.9
     - 0

Run 4, at the interval-4 default, placed with +8.8 ps of setup slack and +10.0 ps of hold slack. Its worst paths
are ``ctx_req_ready`` (+56.5 ps with ``scan_en`` held low as in sign-off), which is combinational from
``ctx_req_addr`` through the hazard compare, and the second cycle of multiplier 9 (+64 ps). The S7 normalization
keeps +445 ps at the seed register, above the 250 ps reserved for the first ECO (review item R7). The global route
estimate after placement showed no overflow at 22% usage.

Not yet run: clock tree, routing and extraction, so these figures rest on ideal clocks and placement parasitics.
