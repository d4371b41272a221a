===========================
Errai-NPA integration notes
===========================

Chip integration places ``npa_top`` as one hard block of 515.86 x 345.33 um in ASAP7. It holds eight hardened
``npa_slice`` blocks of 158.98 x 80.73 um in two columns beside a spine that carries the top's own logic. The block
runs on two asynchronous clocks, routes its signals on M1 to M7 and takes its supply on M8 and M9. Port behaviour,
the status map and the context words are given in *Errai-NPA interface*, and the arithmetic, resets and floorplan in
*Errai-NPA design specification*. These notes cover what integration needs beyond them.

Clock, power and IR figures come from runs 20 and 21, which signed off all four configurations of the current RTL
with SIGNOFF PASS (the slices in run 20, the tops again in run 21 with a11f2ac's hold stage), ran the project's
own checks on both revisions and wrote the hand-off views of both, from stages run by their recipe commands on
run 19's build folder and a copy of it (see *Runs*). The pin table is unchanged since T4.
Release 1.0 (run 16, commit 8be0e9d) came from one ``make signoff`` from a clean checkout. What is still open is
listed under Open items.

Hand-off views
==============

``make handoff`` writes one folder for each revision and level, ``build/handoff/REVISION/LEVEL``. REVISION is
``base`` or ``eco`` and LEVEL is ``top`` or ``slice``. The base revision is taken from ``build/top`` and
``build/slice``, and the ECO revision from ``build/eco/top`` and ``build/eco/slice`` once either has been closed;
``make signoff`` writes all four folders.
``HANDOFF_BASE_BUILD`` points the rule at another build folder, in which case it only copies and reads and never
starts a flow stage. The top folder is the block that integration places. The slice folder serves a flat netlist,
timing across both levels and a check of the slices on their own.

.. list-table:: Files of one level (``npa_top`` shown)
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``npa_top.gds``
     - routed layout, with the routed layout of each slice merged in
   * - ``npa_top.lef``
     - abstract with the signal pins, obstructions on every occupied layer and the M9 power pins
   * - ``npa_top_slow.lib``, ``npa_top_typical.lib``, ``npa_top_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``npa_top.v``
     - routed netlist, which instantiates ``npa_slice`` (its netlist is in the slice folder)
   * - ``npa_top_ss.spef``, ``npa_top_tt.spef``, ``npa_top_ff.spef``
     - parasitics by corner
   * - ``npa_top_func.sdc``, ``npa_top_shift.sdc``
     - stand-alone constraints by mode
   * - ``SHA256SUMS``
     - checksums of the files above

Note the following about these files:

- The flow extracts parasitics once, because ASAP7 has one set of extraction rules. The three SPEF files of a level
  hold the same extraction under the name of each corner.
- The project's SDC sources a script of the sign-off installation, which measures the routed clock tree and refers
  every port delay to the register nearest the mean clock arrival. ``scripts/handoff_sdc.tcl`` resolves this on the
  level's netlist and parasitics at SS and FF and writes the result as plain SDC. A second session then reads the
  file alone. It must load without a message and write back unchanged, and a file that still calls the script is
  refused (``make handoff-sdc-bad`` shows both refusals).
- A port delay in the hand-off SDC carries ``-reference_pin`` on a register clock pin of that netlist, so each SDC
  belongs to the netlist in its own folder. Its header gives the mean register arrival that it was resolved against.
- Every arc of the Liberty views carries the SDC's 5% OCV. ``write_timing_model`` leaves the derates out, so the
  view session measures each arc of its model again from the port with the derates and at zero clock uncertainty,
  since the reader applies its own. Check arcs take the derated value. A delay arc keeps the model's slope over
  the load and gives the derated measurement at the SDC's 4 fF load, late (latest path) in the slow and typical
  views and early (earliest path) in the fast one; ``write_timing_model`` itself writes the latest path in every
  view. The clock tree paths give the
  earliest and latest clock arrival at that one corner, so their spread is the block's skew there. At the top they
  include the slices' own trees, which ``write_timing_model`` leaves out.
- The views are written with no driving cell on any port, clock ports included, so an arc starts at the pin. Each
  check arc is a table over the input pin's slew from 0 to 200 ps.
- ``fakeregfile_128x64`` has no layout in the kit. Its cell is empty in the GDS of both levels (checked on T4 and
  run 9), and the layout of the real macro must be merged in at its 16 placements before DRC and LVS of the chip.
- The files of one revision belong together. The ECO top holds the ECO slice, so a top and a slice from different
  folders must not be mixed.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 24 12 12 40

   * - clock
     - pin
     - ``func``
     - ``shift``
     - use
   * - ``clk_core``
     - north edge, middle of the spine
     - 1.0 ns
     - 10 ns
     - sample and taps streams, the slices, the core side of the top
   * - ``clk_fab``
     - south edge
     - 2.5 ns
     - 10 ns
     - status and context ports, the fabric side of the FIFOs

The clocks are asynchronous and meet only in three Gray-pointer FIFOs and in the reset handshake. Each crossing is
bounded to 1.0 ns without clock latency and has no hold check. The SDC gives 30 ps of setup and 8 ps of hold
uncertainty, and 5% on-chip variation on every cell and net.

Every port budget counts from the mean clock arrival at the block's registers. The detector cluster must therefore
be clocked so that its own launching and capturing registers see ``clk_core`` at that mean arrival, and the same
holds for the fabric logic on ``clk_fab``. Any difference between the two is taken out of the budgets below. The
specification allows at most 595 ps of insertion delay to every flop and register-file clock pin, with at most
100 ps of skew across both levels.

.. list-table:: Clock latency of run 20 (base revision), in ps
   :header-rows: 1
   :widths: 52 16 16 16

   * - figure
     - SS
     - TT
     - FF
   * - ``clk_core`` mean arrival at the top's port registers, sign-off
     - 501.6
     - 370.1
     - 297.2
   * - ``clk_core`` mean register arrival, hand-off SDC on the handed-over parasitics
     - 501.6
     -
     - 297.2
   * - ``clk_core`` port register farthest from the mean, sign-off
     - 35.4
     -
     -
   * - ``clk_core`` all 44,566 flop and register-file pins, flat check
     - 493.0 to 564.3 (skew 71.3)
     -
     - 289.4 to 406.9 (skew 117.5)
   * - ``clk_fab`` mean arrival at the top's port registers, sign-off
     - 183.1
     - 141.0
     - 118.7
   * - ``clk_fab`` mean register arrival, hand-off SDC on the handed-over parasitics
     - 183.1
     -
     - 118.7
   * - ``clk_fab`` all 499 flop pins, flat check
     - 163.1 to 174.8
     -
     - 105.2 to 119.6

Sign-off extracts its own parasitics and takes its means over the port registers, the hand-off SDC over every
register of the top on the flow's extraction. The ECO revision has the same top database and clock tree; its flat
check gives 497.9 to 573.4 ps at SS and 289.4 to 413.4 ps at FF over 44,582 pins. The detector is timed against
the reference register that the hand-off SDC names, so the hand-off figures are the ones to match; they are taken
again from each hand-off.

Both means count the slices as one clock pin each. Over every sink of both levels the mean arrival of ``clk_core``
lies later, 318.0 ps at FF in run 14 against 280.1 ps over the top's registers, since the slices' own trees add
about 140 ps. The closure therefore holds the core outputs (``tap_*`` and the core scan outputs) against an
estimate of that whole-design mean as well, so that a detector clocked at the mean over every sink also sees hold
met. In run 20 the estimate lay 2.8 ps before the flat mean (311.9 against 314.7 ps at FF), and the flat check
missed hold by 0.6 ps at ``tap_data[15]`` (ECO revision -3.1 ps, with the flat mean at 317.3 ps). The core
outputs are now held 5 ps beyond the estimate, and in run 21's flat check no core output is among the 20 worst
hold endpoints at FF in either revision (base +3.8 ps, ECO +1.5 ps, both inside the slices).

Resets
======

Both resets are active low, asserted asynchronously and applied synchronously, so both clocks must run while either
is low. The two domains then stop, clear and restart the FIFOs with a handshake. The core logic keeps running for up
to 21 ns after ``rst_core_n`` falls, and samples in that time are handled normally.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 18 40 42

   * - reset
     - minimum low time
     - clears
   * - ``rst_core_n``
     - 32 ``clk_core`` and 13 ``clk_fab`` cycles (32 ns)
     - slices and every context, decoders, configuration, counters, status queue, sticky bits, FIFOs
   * - ``rst_fab_n``
     - 8 ``clk_fab`` and 20 ``clk_core`` cycles (20 ns)
     - fabric holding registers and FIFOs, while the core logic keeps running
   * - both together
     - each its own minimum
     - both of the above

Let E0 be the first rising edge of ``clk_core`` at which ``rst_core_n`` is high, and F0 the first at which
``rst_fab_n`` is high. After a core reset of at least the minimum length, the first sample accepted is the one on the
port at edge E0 + 3, provided ``rst_fab_n`` has been high for at least 16 ns at E0. Otherwise, as when both resets
are released together at power-up, the first sample accepted is no later than the one at F0 + 19, and earlier
samples may be lost. After a core reset alone,
``ctx_in_ready`` rises at most 6 ``clk_fab`` cycles after E0, and after a fabric reset alone at most 12 ``clk_fab``
cycles after ``rst_fab_n`` rises. With both resets it rises by the later of the two bounds. No port accepts a
transfer while the logic behind it is in reset, so a word offered on ``ctx_in`` waits. The design specification
(Clocks, resets and test) gives the handshake and what each reset does alone.

Ports and budgets
=================

Every input is constrained with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 4 fF load, while the timing
views leave the driver out (Hand-off views). A budget is the time that the block leaves outside itself, counted from
the mean clock arrival. Minimum delays are 0 ps everywhere, so hold is checked against a zero delay outside.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 36 6 8 12 19 19

   * - ports
     - dir
     - edge
     - clock
     - ``func``
     - ``shift``
   * - ``smp_valid[7:0]``, ``smp_data[127:0]``
     - in
     - north
     - ``clk_core``
     - 400 ps
     - 3.0 ns
   * - ``tap_valid[7:0]``, ``tap_data[415:0]``
     - out
     - north
     - ``clk_core``
     - 450 ps
     - 3.0 ns
   * - ``sts_ready``
     - in
     - west
     - ``clk_fab``
     - 1.0 ns
     - 3.0 ns
   * - ``sts_valid``, ``sts_data[31:0]``
     - out
     - west
     - ``clk_fab``
     - 1.0 ns
     - 3.0 ns
   * - ``ctx_in_valid``, ``ctx_in_data[63:0]``, ``ctx_out_ready``
     - in
     - south
     - ``clk_fab``
     - 1.25 ns
     - 3.0 ns
   * - ``ctx_in_ready``, ``ctx_out_valid``, ``ctx_out_data[63:0]``
     - out
     - south
     - ``clk_fab``
     - 1.25 ns
     - 3.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[17:0]``
     - in
     - south
     - ``clk_core``
     - 50 ps
     - 3.0 ns
   * - ``scan_out[17:0]``
     - out
     - south
     - ``clk_core``
     - 50 ps
     - 3.0 ns
   * - ``scan_in[19:18]``
     - in
     - south
     - ``clk_fab``
     - 50 ps
     - 3.0 ns
   * - ``scan_out[19:18]``
     - out
     - south
     - ``clk_fab``
     - 50 ps
     - 3.0 ns
   * - ``rst_core_n``, ``rst_fab_n``
     - in
     - south
     - own clock
     - 1.0 ns bound
     - 1.0 ns bound

The test ports carry no traffic in mode ``func``. Case analysis holds ``scan_en`` and ``test_mode`` low there and
high in ``shift``, so the SoC's test controller must drive both accordingly. Scan bits 15 to 0 are the slice
chains (bits 2k and 2k+1 for slice k), 17 and 16 the top's core chains and 19 and 18 its fabric chains. The resets
enter two-flop synchronizers and have no budget of their own. Each is bounded to 1.0 ns from the port without clock
latency.

A sample on the top port in cycle t gives its taps word on the top port in cycle t+20 when it does not wait for an
issue slot. Each sample stream takes at most one word every other cycle, and each slice issues at most one update
every four cycles (``UPDATE_INTERVAL`` 4).

Pins
====

The 772 signal pins of run 16 (unchanged since T4, and the same in both revisions) stand as follows:

- North edge, M5. The sample and taps pins of each slice form one group of 70 pins, and the groups stand in slice
  order from west to east. ``clk_core`` stands between the groups of slices 3 and 4.
- West edge, M4. The 34 status pins leave through the channel between slice rows two and three.
- South edge, M5. The 177 context, test, reset and ``clk_fab`` pins.

Every position is tabled in *npa_top pin order*, which ``make pin-table`` generates from the routed database and
checks against the routed DEF (``make pin-table-check``). The detector's stream wiring follows its north-edge table.

Power
=====

The block has one supply pair, VDD and VSS, at 0.70 V nominal.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 10 18 20 52

   * - level
     - layer
     - width, pitch
     - use
   * - slice
     - M1, M2
     - 0.018 um, 0.54 um
     - rails under every row
   * - slice
     - M5
     - 0.12 um, 5.4 um
     - straps, joined to the register files' M4 supplies
   * - slice
     - M6
     - 0.288 um, 5.4 um
     - straps, and the slice's power pins
   * - top
     - M1, M2, M5, M6
     - as in the slice
     - rails and straps over the spine
   * - top
     - M7
     - 0.544 um, 10.8 um
     - straps over the whole core, down to the slices' M6 pins
   * - top
     - M8
     - 1.6 um, 21.6 um
     - horizontal mesh
   * - top
     - M9
     - 1.6 um, 21.6 um
     - vertical mesh, 24 stripes for each net, which are the block's power pins

The SoC grid connects to the M9 stripes of the top, which are the only power pins of ``npa_top``. The static IR
drop limit of 3% per rail is shared out as 1.0% in each slice and 2.0% at the top, because the drops of the two
levels add. Sign-off feeds the top at its M9 pins as ideal sources, so whatever the SoC grid drops above them comes
on top of the block's 3%.

.. list-table:: Power and static IR drop, sign-off at TT in mode ``func`` on the bench workload
   :header-rows: 1
   :widths: 44 14 24 18

   * - figure
     - limit
     - value
     - run
   * - power of ``npa_top``, slices included
     -
     - 201.4 mW (ECO revision 201.9 mW)
     - 21
   * - power of one slice
     -
     - 23.9 mW (ECO revision 24.0 mW)
     - 20
   * - IR drop in a slice, VDD and VSS
     - 1.0%
     - 0.78% and 0.77% (ECO revision 0.79% and 0.78%)
     - 20
   * - IR drop at the top, VDD and VSS
     - 2.0%
     - 1.94% and 1.89% (both revisions)
     - 21

The top's figure counts each slice at the power of its own run, 191.5 mW for the eight. Each register file is taken
at the power that its typical Liberty view gives on the workload plus the 1.2 mW that the specification assumes,
6.7 mW in all in run 9.

Register file model
===================

``fakeregfile_128x64`` has a typical Liberty view only. Every corner reads that view, and the SDC derates its cells
by 10% early and late in place of corner data. The following figures therefore rest on the typical view and are
estimates:

- slack of every path that starts or ends at a register file, in both levels and in the flat check
- the arcs of the slice's Liberty views that pass through a register file
- power and IR drop, which take each register file at its typical view plus 1.2 mW
- the hold buffers in front of the register-file inputs, sized for about 50 ps of hold at every corner

The timing must be repeated with corner views of the real macro once the SoC has them.

Revisions
=========

Both revisions have the same ports, pins, outline, power grid and clock tree, so either drops into the same place.
They differ only in function. The ECO's sign-off configurations hold the clock tree, pins, pin order and outline to
the base revision.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 10 60 30

   * - revision
     - function
     - status word bits 7:0
   * - ``base``
     - the design as frozen at netlist freeze. A denominator below 2^-8 is raised to 2^-8 by the normalizer's range
       floor.
     - read 0
   * - ``eco``
     - the denominator ahead of the reciprocal is clamped to a floor of 0.25, so that a dropout cannot blow up the
       gain. Each slice also keeps a sticky flag for a matrix that saturated on a diagonal, which leaves the slice
       on ``spare_out[0]`` and is cleared by the core reset.
     - bit k is the flag of slice k

The clamp changes the taps that the detector receives after a dropout, and it waits for the drive maker's
qualification. The flag is for firmware's next stepping. The ``base`` folder is the one to take until the clamp is
qualified, and the ``eco`` folder after. Firmware cannot tell the two apart at the ports, since the status map holds no revision
code, so it must be told which one the SoC carries.

Open items
==========

- The hand-off folders of the current commit come from run 21 (``runs/run21.rst``): the tops of run 21 and the
  slices of run 20, all four passing sign-off (top setup +13.2 ps at SS, hold +32.5 ps at FF; ECO top +10.3 and
  +23.3 ps). They were written from stages run by their recipe commands, not by one ``make signoff`` from a
  clean checkout. Release 1.0's folders (run 16) carry the context port fault and top views without OCV.
- On run 21's top, the slow and typical views' clock-to-output arcs lie 1.8 to 2.6 ps earlier than flat timing
  (``tap_data[0]`` 664.8 against 667.2 ps at SS, ``ctx_out_data[0]`` 390.5 against 393.0 ps), which is
  optimistic for setup at the receiver by as much; allow 3 ps there when timing against the slow view. The fast
  view's lie 1.3 ps earlier than flat timing, which is on the safe side for hold. The check arcs agree with flat
  timing to 0.01 ps at all three corners, in both revisions.
- At FF the ``clk_core`` sinks spread 117.5 ps across both levels (ECO revision 124.0 ps; limit 100 ps); at SS
  71.3 ps. The slices' clock feeds are about half wire delay, which the fast corner does not shorten, and the top's
  register tree is the early end. It stands in ``signoff/pending`` after three attempts.
- The slices' inputs reach up to 510 ps of slew at SS while the slice views are tabulated to 200 ps; flat timing
  covers those pins.
- The register files' figures rest on a typical-only view (Register file model above).
