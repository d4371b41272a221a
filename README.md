# Errai-NPA

Errai-NPA is the adaptive noise-predictor engine of a 32-track tape read-channel SoC. For every track, decided-bit
pattern and tape direction it keeps a 2x2 inverse-correlation matrix, two whitening taps and an error variance, and
updates them by exponentially weighted RLS in fixed point. Eight hardened slices (`npa_slice`, two 128x64 SRAM
macros each) serve four tracks apiece under a top level (`npa_top`) that decodes in-band configuration, keeps
per-track counters, answers status requests and saves and restores contexts on a 400 MHz fabric clock. The target
is ASAP7 at 1.0 GHz.

![Routed top](runs/npa_top_closed.png)

The picture is the routed top of run T4: two columns of four slices facing the spine, which holds the top's own
logic, with the sample and tap pins on the north edge. The routed slice is in `runs/npa_slice_closed.png`.

## Targets and results

Figures come from one `make signoff` from a clean checkout of commit 8b3d134 (slice run 9, top run T4,
`runs/rebuild.rst`), except the S7 reserve, which `make check-s7` measured on the same databases afterwards. Timing is
from sign-off or, across both levels, from the flat timing check, at SS for setup and FF for hold, with extracted
parasitics and 5% OCV. Macro timing rests on a typical-only view and is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz core, 400 MHz fabric | slice: setup +6.2 ps, hold +15.6 ps (SIGNOFF PASS); top: setup +31.8 ps, hold -17.1 ps at FF (51 endpoints); flat: setup -48.9 ps, hold -31.9 ps | run 9 and T4 sign-off, flat check |
| insertion, skew | at most 595 ps, 100 ps | 444.3 to 542.9 ps, 98.6 ps over all 44,566 flop and register-file clock pins | flat check, T4 |
| S7 reserve | at least 250 ps of setup slack at SS | 200.5 ps at `fraction_s7[13]` (miss) | `make check-s7`, run 9 |
| slice cells | 27,000 estimated, 54,000 locked | planned size corrected to the first synthesis at `UPDATE_INTERVAL` 4: about 36,400 (36,403 in run 9) | first synthesis, run 9 |
| top own cells | 12,000 estimated, 24,000 locked | planned size corrected to the first synthesis: about 30,200 (30,218 in T4, within the 1.5 times that the size check allows) | T4 |
| throughput | updates_per_kcycle >= 250 | 250 at interval 4 (500 at interval 2) | bench workload |
| turnaround | at most 20 cycles | 17 plus at most 2 of wait | specification, bench |
| slice outline | 12,700 to 12,960 um2 die (goal) | 158.98 x 80.73 um die, 12,834 um2; core 156.82 x 78.57 um, 46.3% at floorplan | run 9, outline check |
| top outline | 176,360 to 179,920 um2 die (goal), channels at most 12 um | 515.86 x 345.33 um die, 178,142 um2; channels 5.91 to 5.96 um | T4, outline check |
| SLVT share | at most 32% of cells | 10.9% slice, 9.9% top | SLVT check, run 9 and T4 |
| IR drop, power | 1.0% slice, 2.0% top | both pass; top 201.1 mW, slice 23.9 mW | sign-off, run 9 and T4 |
| bench | self-checking, mutants, coverage | 10 runs pass; mutants 30/30 and 20/20 (top), 29/30 and 19/20 (slice); lines and branches 100% | sign-off, run 9 and T4 |
| four-state, scan | no unknown control output after reset; shift through every chain | both pass (20 top chains, 2 slice chains) | own checks, T4 |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS; top: SIGNOFF FAIL, 23 checks passed (LVS, DRC, gate-level runs and parasitics among them) | run 9 and T4 |

The outlines are derived in `doc/plan.rst` (Floorplan and clocking). The slice's 5,091 um2 of cells, 562 um2 of
macros and 47 um2 of taps give 5,700 um2, and at 46% that is a 12,391 um2 core, which at 2:1 on the row and track
grid is 156.82 x 78.57 um, with a margin of 1.08 um all round. The top's height is four slice dies (80.73 um each) and
three channels of 5.94 um plus one spare row, 341.01 um, and the 3:2 outline gives its width, 511.54 um, with a
margin of 2.16 um all round.

## Status

Closed: specification, reference model, full RTL of both levels, the top-level bench with ten runs passing at both
update intervals, mutants and coverage, synthesis, scan, floorplan, placement, clock trees, routing and GDS of both
levels from one `make signoff` on a clean checkout, the slice's sign-off (SIGNOFF PASS), the top's gate-level runs
(the sharing assertion now waits for the first reset), parasitics on every net and the clock slew at the top, and
the own checks other than flat timing and the S7 reserve. Both ECO patches (denominator clamp, diagonal saturation
flag) pass bench, mutants and coverage on the patched RTL at both levels.

Open, each in `signoff/pending` with its figure: hold at the top (-17.1 ps at FF into slice 7), slew on `test_mode`
and on one repair buffer's net, the scan outputs' budget in mode func, the top's record row, flat timing (setup
-48.9 ps, hold -31.9 ps) and the S7 reserve (200.5 ps). The flow now writes slice views with the SDC's derates,
builds a buffer tree on `test_mode` and balances the top's clock tree again on a trial global route; run T5 with
these fixes has completed its clock tree stage (74.7 ps of skew at SS on the trial global route, `runs/rebuild.rst`)
and is not yet routed, so none of its figures stands in the table. The ECO revision's physical patch, its sign-off configurations with `[frozen]` tables, the hand-off views
and release 1.0 are open.

## Use

Tools: the machine's `signoff` command (the project's sign-off, required), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Make `build/` a link to a folder outside the checkout before long runs.

The test command, which CI runs:

    make ci

It runs the model's self-test, checks that the generated vectors are current, runs `signoff run --only
lock,design,bench,mutants` on the top, `--only lock,design,bench` on the slice and `--only coverage` on both,
builds the bench at the other update interval, takes the slice through global placement, runs `signoff run
--early` on both levels and holds the placed slice to its floorplan and scan targets.

The full build and sign-off, about five hours on 15 cores:

    make signoff

It rebuilds both levels from a clean build folder (`make handoff` writes GDS, LEF, Liberty for three corners,
netlist, SPEF and SDC of each level to `build/handoff/`), runs `signoff run` on the slice and the top, and then the
project's own checks (`make check-own`; `make check-own-bad` shows each of them failing on its bad input, except `check-s7`, which has been seen to fail only on run 9 itself).

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels |
| `tb/` | top-level testbench and the SRAM model |
| `model/` | bit-accurate reference model and its self-test |
| `tests/` | generated vectors with their generator, the other-interval test |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
