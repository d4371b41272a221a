# Errai-NPA

Errai-NPA is the adaptive noise-predictor engine of a 32-track tape read-channel SoC. For every track, decided-bit
pattern and tape direction it keeps a 2x2 inverse-correlation matrix, two whitening taps and an error variance, and
updates them by exponentially weighted RLS in fixed point. Eight hardened slices (`npa_slice`, two 128x64 SRAM
macros each) serve four tracks apiece under a top level (`npa_top`) that decodes in-band configuration, keeps
per-track counters, answers status requests and saves and restores contexts on a 400 MHz fabric clock. The target
is ASAP7 at 1.0 GHz.

![Routed top](runs/npa_top_closed.png)

The picture is the routed top of run T3: two columns of four slices facing the spine, which holds the top's own
logic, with the sample and tap pins on the north edge. The routed slice is in `runs/npa_slice_closed.png`.

## Targets and results

Slice figures come from commit c70f9bf (slice run 8 with its closure), top figures from run T3 on the same RTL
(`runs/top-routed.rst`); timing is from sign-off or, across both levels, from the flat timing check, at SS for
setup and FF for hold, with extracted parasitics and 5% OCV. Macro timing rests on a typical-only view.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz core, 400 MHz fabric | slice: setup +6.3 ps, hold +14.2 ps (SIGNOFF PASS); top: setup +19.4 ps, hold -15.1 ps at FF (62 endpoints); flat: setup -64.7 ps, hold -25.2 ps | slice sign-off, T3, flat check |
| insertion, skew | at most 595 ps, 100 ps | 468.8 to 560.0 ps, 91.2 ps over all 44,566 flop and register-file clock pins | flat check, T3 |
| slice cells | 27,000 planned, 54,000 locked | 36,402 synthesized (interval 4), 39,890 at interval 2 | first synthesis, run 8 |
| top own cells | 12,000 planned, 24,000 locked | 30,218 synthesized (the size check allows 36,000) | run T3 |
| throughput | updates_per_kcycle >= 250 | 250 at interval 4 (500 at interval 2) | bench workload |
| turnaround | at most 20 cycles | 17 plus at most 2 of wait | specification, bench |
| slice outline | 2:1, 46% starting utilization | 156.82 x 78.57 um core (158.98 x 80.73 um die), 46.28% at floorplan | run 8, outline check |
| top outline | 3:2, channels at most 12 um | 511.54 x 341.01 um core (515.86 x 345.33 um die), channels 5.91 to 5.96 um | run T3, outline check |
| SLVT share | at most 32% of cells | 10.0% slice, 9.6% top | SLVT check |
| IR drop | 1.0% slice, 2.0% top | slice 0.87%; top 1.94% (201.9 mW, the slices at 24.0 mW each), after the lock-up rename | sign-off |
| bench | self-checking, mutants, coverage | 10 runs pass; mutants 30/30 and 20/20 (top), 29/30 and 17/20 (slice); lines and branches 100% | sign-off bench, mutants, coverage |
| four-state, scan | no unknown control output after reset; shift through every chain | both pass (20 top chains, 2 slice chains) | own checks |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS; top: SIGNOFF FAIL, 19 checks passed (LVS and DRC among them) | sign-off runs |

The slice outline follows from the synthesized area: 5,093 um2 of cells, 562 um2 of macros and 47 um2 of taps give
5,702 um2, and at 46% that is a 12,396 um2 core, which at 2:1 and on the row and track grid is 156.82 x 78.57 um, with
a margin of 1.08 um all round. The top's height is four slice dies (80.73 um each) and three channels of 5.94 um plus
one spare row, 341.01 um, and the 3:2 outline gives its width, 511.54 um, with a margin of 2.16 um all round. Both
outlines can be fixed as targets at RTL freeze.

## Status

Closed: specification, reference model, full RTL of both levels, the top-level bench with ten runs passing at both
update intervals, mutants and coverage (coverage now in CI), synthesis, scan, floorplan, placement, clock trees,
routing and GDS of both levels, the slice's closure and its sign-off (SIGNOFF PASS), a full sign-off run of the top,
the project's own checks (flat timing, insertion and skew across both levels, SLVT share, outline, four-state run,
scan shift), and make targets for the hand-off views (`make handoff`) and for `make signoff`, which have not yet been run from
a clean build. The short-reset fault
P1 is fixed in the reset controller, and P2 has its bench case (`doc/design_review.rst`).

Open, each in `signoff/pending` with its figure: the top's gate-level runs (an RTL assertion in the slices fires
from random starts), hold at FF (-15.1 ps), slew on the `test_mode` net and a few pins, clock slew at one fabric
flop, partial parasitics on 40 clock leaf nets, and the top's record row. The top's structure and crossing
entries were added and its lock-up latches renamed after the full run, and structure, crossings, power and IR
(1.94%) pass with `--only`; the scan output budget was corrected and passes the early check only. Across both levels, flat timing misses setup by 64.7 ps
on context-port paths into slices 0, 4 and 1 and hold by 25.2 ps on configuration paths into slices 7 and 3,
because the routed top's clock tree did not keep the balance it was built with (`runs/top-routed.rst`). The top of
run T3 was built by hand on the slice views of run 8 before its closure, with its lock-up latches renamed by
`runs/t3_rename_lockups.tcl`, and `make` would rebuild it. Both ECOs are
not started. The top's own logic (30,218 cells) is above its locked figure of 24,000, within the 1.5 times that the
size check allows.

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

The full build and sign-off, about three hours on 15 cores:

    make signoff

It rebuilds both levels from a clean build folder (`make handoff` writes GDS, LEF, Liberty for three corners,
netlist, SPEF and SDC of each level to `build/handoff/`), runs `signoff run` on the slice and the top, and then the
project's own checks (`make check-own`; `make check-own-bad` shows each of them failing on its bad input).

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
