# Errai-NPA

Errai-NPA is the adaptive noise-predictor engine of a 32-track tape read-channel SoC. For every track, decided-bit
pattern and tape direction it keeps a 2x2 inverse-correlation matrix, two whitening taps and an error variance, and
updates them by exponentially weighted RLS in fixed point. Eight hardened slices (`npa_slice`, two 128x64 SRAM
macros each) serve four tracks apiece under a top level (`npa_top`) that decodes in-band configuration, keeps
per-track counters, answers status requests and saves and restores contexts on a 400 MHz fabric clock. The target
is ASAP7 at 1.0 GHz.

![Placed slice](runs/npa_slice_place.png)

The picture is the placed slice of run 4 (matrix macro on the west edge, taps macro two thirds across, ports on the
east edge). The placed top is in `runs/npa_top_place.png`.

## Targets and results

Figures come from commit ebcbb28 (runs 5 and T2) and the earlier runs named in `runs/README.rst`. Timing is placed, before the clock tree,
at SS with 5% OCV and 30 ps uncertainty; macro timing rests on a typical-only view and is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz core, 400 MHz fabric | placed WNS +4.0 ps slice, -1.1 ps top (before the clock tree) | runs 5, T2 |
| slice cells | 27,000 planned, 54,000 locked | 36,611 (interval 4), 39,732 (interval 2); 36,404 at run 5 | first synthesis |
| top own cells | 12,000 planned, 24,000 locked | 30,242 (size check allows 36,000) | run T2 |
| throughput | updates_per_kcycle >= 250 | 250 at interval 4 (500 at interval 2) | bench workload |
| turnaround | at most 20 cycles | 17 plus at most 2 of wait | specification, bench |
| slice outline | 2:1, 46% starting utilization | 157.14 x 78.57 um core, 46.3% at floorplan | run 4 |
| top outline | 3:2, channels at most 12 um | 511.54 x 341.01 um core, 5.94 um channels | run T2 |
| SLVT share | at most 32% of cells | 10.6% slice, 13.1% top (placed) | runs 5, T2 |
| insertion, skew | at most 595 ps, 100 ps | slice tree 229 to 283 ps, 55 ps skew at SS; top tree not yet built | run 6 |
| IR drop | 1.0% slice, 2.0% top | not yet run | |
| bench | self-checking, mutants, coverage | 9 runs pass; mutants 30/30 and 19/20; lines and branches 98.7% | bench |
| slice routed | no DRC, IR drop within 1.0% | 0 router violations, 0 DRC, 0.85% IR, setup +3.2 ps, hold +3.2 ps | run 7 |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF FAIL (gatesim, structure, record); top not run | run 7 |

## Status

Closed: specification, reference model, full RTL of both levels, the top-level bench with nine runs passing at both
update intervals, the mutant and coverage checks of the bench, synthesis, floorplan, scan replacement and stitching,
placement of both levels within the placed timing target, and the slice's clock tree, routing and GDS.

Open: the slice's failing sign-off checks (gatesim fails from random starts, see `runs/slice-routed.rst`), the top's
clock tree, routing and GDS, the hand-off views, the full sign-off runs, the project's own flat-timing, scan
shift and four-state scripts, and both ECOs. The design is not signed off. Two findings from probing the design are
open (`doc/design_review.rst`, P1 and P2): a reset shorter than its minimum that arrives as the previous handshake
ends lets the fabric side restart early and lose a save, and one term of the context hazard check has no bench case.
The top's own logic (30,242 cells) is above its locked figure of 24,000, within the 1.5 times that the size check
allows, and 2.5 times the estimate.

## Use

Tools: the machine's `signoff` command (the project's sign-off, required), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Make `build/` a link to a folder outside the checkout before long runs.

The test command, which CI runs:

    make ci

It runs the model's self-test, checks that the generated vectors are current, runs `signoff run --only
lock,design,bench,mutants` on the top and `--only lock,design,bench` on the slice, builds the bench at the other
update interval, takes the slice through global placement, runs `signoff run --early` on both levels and holds the
placed slice to its floorplan and scan targets.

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
