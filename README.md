# Errai-NPA

Errai-NPA is the adaptive noise-predictor engine of a 32-track tape read-channel SoC. For every track, decided-bit
pattern and tape direction it keeps a 2x2 inverse-correlation matrix, two whitening taps and an error variance, and
updates them by exponentially weighted RLS in fixed point. Eight hardened slices (`npa_slice`, two 128x64 SRAM
macros each) serve four tracks apiece under a top level (`npa_top`) that decodes in-band configuration, keeps
per-track counters, answers status requests and saves and restores contexts on a 400 MHz fabric clock. The target
is ASAP7 at 1.0 GHz.

![Routed top](runs/npa_top_closed.png)

The picture is the closed top of run 23 (signed off): two columns of four slices facing the spine, which holds the top's own
logic, with the sample and tap pins on the north edge. `runs/npa_top_place_cells.png` shows the spine's own cells
at placement (registers red, logic blue, hold buffers yellow; T10d's placement, which runs 12 to 16 repeat byte for
byte), and the routed slice of run 16 is in `runs/npa_slice_closed.png`.

## Release 1.0

Release 1.0 is commit 8be0e9d. Its figures come from run 16: one `make signoff RECORD=--record` from a clean
checkout of 8be0e9d and an empty build folder, left alone from start to end (`runs/run16.rst`). It built the base
revision of both levels, the ECO revision on the closed base, ran the sign-off command on all four, the project's
own checks on both revisions and wrote the hand-off views of both. Every database that run 15 also wrote came out
the same file; the one new file is the top's typical view, which now holds the arcs into the slices. The commit of
run 16's records changes only records, documents and the figures of `signoff/pending`.

| level | revision | verdict of `signoff run` (run 16) |
|---|---|---|
| `npa_slice` | base | SIGNOFF PASS, 28 checks passed |
| `npa_top` | base | SIGNOFF PASS, 29 checks passed |
| `npa_slice` | ECO | SIGNOFF PASS, 29 checks passed |
| `npa_top` | ECO | SIGNOFF PASS, 30 checks passed |

The make run ends in a failure all the same: its summary lists `own` and `own_eco` as not passed, for the one own
check that misses, the flat clock skew at FF (Open, below).

## Since release 1.0

The current commit differs from release 1.0 in three ways:

- The slice's context port claims the context of a first request word that waits, as it does for an open
  operation (design specification, Context port). At `UPDATE_INTERVAL` 4, samples of one context 17 cycles apart
  held a save or restore of that context off without bound in release 1.0, and every later context command with
  it. The bench's context run now has that case at both intervals (fails on release 1.0's RTL), and the model
  self-test has it too.
- The top's Liberty views are measured again with the SDC's 5% OCV, as the slice's were, and written without a
  driving cell on any port (`flow/view_arcs.tcl`, `doc/integration.rst`, Hand-off views); their clock tree paths
  include the slices' own trees. Release 1.0's top views have none of this. In the views of both levels a delay
  arc now gives the derated measurement at the SDC's load, the latest path in the slow and typical views and the
  earliest in the fast one: `write_timing_model` writes the latest path in every view, and the slice's fast view
  had given `ctx_req_ready` up to 74.5 ps late at FF.
- The specification, the interface and the integration notes state twelve more points of reset, event, framing
  and data-word behaviour that they left open or gave wrongly.

Runs 17 to 23 laid this RTL out (`runs/run17.rst` to `runs/run23.rst`). The slices' figures below come from
run 20 (at 67e92ea, on run 19's build folder, each stage by its recipe commands); run 22 built both slices again
from an empty folder at a2102c8 and gave the same sign-off figures to the last digit. The tops' figures come from
run 23, on run 22's build folder: the closure from run 22's routed top at c680053 by `make top-closure`, then, at
2fc3ada, the closure's swaps again after the hold stage's full route, the top's views, the ECO top and the
sign-off of both tops, by their recipe commands (`runs/run23.rst`). No `make signoff` from a clean checkout has run
at this commit (Open, below).

| level | revision | runs 20 and 23 |
|---|---|---|
| `npa_slice` | base | run 20: SIGNOFF PASS, 28 checks: setup +6.3 ps at SS, hold +3.8 ps at FF, 23.9 mW, 36,472 cells (the database of runs 17 to 19; run 22 the same) |
| `npa_top` | base | run 23: SIGNOFF PASS, 29 checks: setup +2.2 ps at SS, hold +21.2 ps at FF, 201.5 mW, IR 1.94% (VDD) and 1.89% (VSS); worst data slew 307.9 ps at SS (`_40228_/A1`, limit 320 ps) |
| `npa_slice` | ECO | run 20: SIGNOFF PASS, 29 checks: setup +6.3 ps at SS, hold +5.1 ps at FF, 24.0 mW; 159 cells added, 8 removed, 0 moved (sign-off goals: at most 300 and 1,000; run 22: 157 added, 6 removed, the same sign-off figures) |
| `npa_top` | ECO | run 23: SIGNOFF PASS, 30 checks: setup +8.2 ps at SS, hold +21.2 ps at FF, 202.0 mW, IR 1.94% (VDD) and 1.89% (VSS); the base top's database with the ECO slice, 0 cells added (frozen); worst data slew 307.9 ps at SS |

The floorplan builds the `test_mode` tree with branch 2 and BUFx8 buffers, the root at the middle of its loads and
a chain of repeaters from the port, every net within 100 um of its driver and every buffer FIRM on a row site
(`flow/port_trees.tcl`). `test_mode` is held by case analysis in both sign-off modes, so no later stage mends the
slew of its nets. On run 23's closed top the tree's pins read 16.2 to 82.1 ps of slew at SS on the flow's
extraction (`porttree_test_mode_1_1/A` 69.9 ps) and the slices' `test_mode` pins 56.3 to 67.9 ps, and both tops
pass sign-off's slew items. Where a net's wire, not its driver, sets its slew, the closure's hold stage puts
repeaters on that wire (`flow/closure_hold.tcl`): on run 23's top, `net1283` and `net1290` (155 and 148 um of M3
into `g_slice[7].u_decoder.word[8]` and `word[1]`, 350.8 and 292.4 ps at SS) took one BUFx8 each. Where the hold
stage's routing ends in the full route of `flow/route_full.tcl`, the closure's threshold swaps run once more on the
rerouted database (`closure_after_full` in the Makefile): run 23's full route left setup at -31.2 ps at SS, and
the second closure +14.1 ps.

The ECO patch (`scripts/eco_patch.py`) now proves with z3 every net that it reuses from the routed slice where the
net has another structure than the ECO synthesis; run 19's patch had matched 15 such nets on simulation words
only, and one of them was wrong. The ECO slice's closure takes a hold stage with a 5 ps margin, since its last
routing resort routes every net again. Release 1.0 (8be0e9d, above) remains the last release; the figures in
Targets and results below are its own.

## Targets and results

The table is release 1.0's. Figures are run 16's, at commit 8be0e9d; run 15 gave the same ones. Timing is from sign-off at SS for setup and FF
for hold, with extracted parasitics and 5% OCV, where sign-off is named; flow and flat figures are the project's own
STA on the same parasitics. Macro timing rests on a typical-only view and is an estimate.

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| clock, slice | 1.0 GHz | setup +10.3 ps at SS, hold +10.8 ps at FF (runs 11 to 16 the same to the last digit) | setup +10.3 ps, hold +10.7 ps | sign-off |
| clock, top | 1.0 GHz core, 400 MHz fabric | setup +5.5 ps at SS, hold +26.3 ps at FF | setup +5.4 ps, hold +26.3 ps | sign-off |
| flat timing | setup and hold met across both levels, SS and FF, both modes | met everywhere: func SS setup +9.2 ps, hold +36.1 ps; func FF setup +234.2 ps, hold +3.7 ps (run 14: -5.0 ps); shift SS +319.4 ps, +36.1 ps; shift FF +567.1 ps, +10.8 ps | met everywhere: func SS +9.2 ps, +35.9 ps; func FF +235.4 ps, +4.2 ps; shift SS +319.1 ps, +35.9 ps; shift FF +567.1 ps, +10.7 ps | flat check |
| insertion, skew | at most 595 ps, 100 ps over all flop and register-file pins | over all 44,566 core clock pins 483.8 to 566.0 ps with 82.2 ps of skew at SS (met); 120.3 ps of skew at FF, 290.9 to 411.2 ps (miss; best 110.7 ps in T11g) | over 44,582 pins 483.8 to 566.4 ps, 82.6 ps of skew at SS (met); 122.3 ps at FF (miss) | flat clock check |
| port skew | port registers within 50 ps of their mean | 45.7 ps at SS, 30.1 ps at TT, 25.6 ps at FF over 579 port registers (limit 50 ps) | the same | sign-off |
| S7 reserve | at least 250 ps of setup slack at SS in the base | 338.7 ps at `fraction_s7[2]` (runs 11 to 16 the same) | (the clamp now lands there; sign-off's setup holds) | `make check-s7` |
| ECO budgets | slice at most 300 cells added and 1,000 moved, top at most 100 added, clock tree frozen | | slice 40 added, 8 removed, 0 moved; top 0 added; clock tree, pins, pin order and outline unchanged (frozen) | sign-off goals and frozen |
| slice cells | 27,000 estimated, 54,000 locked | planned size corrected to the first synthesis at `UPDATE_INTERVAL` 4: about 36,400 (36,403 in runs 9 to 16) | 36,572 synthesized | first synthesis, run 16 |
| top own cells | 12,000 estimated, 24,000 locked | planned size corrected to the first synthesis: about 30,200 (30,218, within the 1.5 times that the size check allows) | the same netlist | run 16 |
| throughput | updates_per_kcycle >= 250 | 250 at interval 4 (500 at interval 2) | 250 | bench workload |
| turnaround | at most 20 cycles | 17 plus at most 2 of wait | the same | specification, bench |
| slice outline | 12,700 to 12,960 um2 die (goal) | 158.98 x 80.73 um die, 12,834 um2; core 156.82 x 78.57 um, 46.3% at floorplan | frozen | outline check |
| top outline | 176,360 to 179,920 um2 die (goal), channels at most 12 um | 515.86 x 345.33 um die, 178,143 um2; channels 5.91 to 5.96 um | frozen | outline check |
| SLVT share | at most 32% of cells | 11.15% slice, 6.72% top | 11.15% slice (4,892 of 43,872 cells), 6.72% top | SLVT check |
| IR drop, power | 1.0% slice, 2.0% top | slice 0.83% and 23.9 mW; top 1.93% (VDD) and 1.89% (VSS) and 201.7 mW | slice 0.83% and 23.9 mW; top 1.93% and 1.89% and 201.8 mW | sign-off |
| electrical | slew, capacitance, fanout | slice passes (clock slew at TT at most 44.2 ps, limit 60 ps); top passes: worst data slew 285 ps at SS (`u_ctx_in_fifo` D pin, limit 320 ps), clock slew at TT at most 34.5 ps (limit 60 ps) | both levels pass | sign-off |
| bench | self-checking, mutants, coverage | 10 runs pass; mutants 30/30 and 20/20 (top), 29/30 and 19/20 (slice, both survivors proved equal under the slice's input contract); lines and branches 100%; gate-level runs of the routed top pass | directed cases of both changes pass; mutants, coverage and gate-level runs of both levels pass | sign-off |

The outlines are derived in `doc/plan.rst` (Floorplan and clocking). The slice's 5,091 um2 of cells, 562 um2 of
macros and 47 um2 of taps give 5,700 um2, and at 46% that is a 12,391 um2 core, which at 2:1 on the row and track
grid is 156.82 x 78.57 um, with a margin of 1.08 um all round. The top's height is four slice dies (80.73 um each) and
three channels of 5.94 um plus one spare row, 341.01 um, and the 3:2 outline gives its width, 511.54 um, with a
margin of 2.16 um all round.

## Status

Closed for release 1.0: specification, reference model, full RTL of both levels, the top-level bench with ten runs passing at both
update intervals, mutants and coverage, synthesis, scan, floorplan, placement, clock trees, routing and GDS of both
levels, both ECOs (denominator clamp, diagonal saturation flag) as patches under `eco/` with their scripted stages
on the routed base, and the hand-off views of both revisions. Run 16 gave SIGNOFF PASS at both levels of both
revisions in one `make signoff` from a clean checkout and an empty folder, with flat timing met in both modes at SS
and FF in both revisions, and every other own check passing except the flat clock skew at FF. The make run therefore
ends in a failure: its summary lists `own` and `own_eco` as not passed, for that one check.

Since run 14, the closure holds the top's core outputs against the whole design's mean clock arrival, estimated from
the slices' views (T13, `runs/run15.rst`): the flat check's hold at FF on `tap_data` went from -5.0 ps to
+3.7 ps. `make signoff` now starts each level as soon as what it reads exists, so that both revisions
fit in one run of about five hours. The ECO top's database is the base top's byte for byte, since the flag paths
need no hold buffer, and its [frozen] comparison starts from the base top's DEF, because the command refuses to
compare a database with a copy of itself.

Open, each in `signoff/pending` with its figure and cause where it is a check's miss:

- Of the own checks, only `check-flat-timing` and `check-clock-flat` ran on run 23's base top (by make with `-o` on
  the closed top, as its other stages). Flat timing is met in both modes at SS and FF (func SS setup +6.2 ps,
  hold +23.9 ps; func FF hold +3.8 ps); the flat clock check passes at SS (72.2 ps of skew) and misses at FF
  (113.6 ps, below). The other own checks, `make eco-check` and `make handoff` have not run on run 23's tops.
- The hold stage's routing rounds did not clear one M2 short at `g_slice[7].u_decoder.word[1]$_DFF_P_/D` (against
  `net15145` on its SI pin) in four rounds on run 23's top, and the full route that followed moved setup from
  +0.3 to -31.2 ps at SS before the second closure. Routing only the named nets again in a session of their own,
  as the full route's session is, was started as a probe and stopped at its first iteration, so whether it routes
  clean is not known.
- After the hold stage's full route the second closure swaps for the SDC's slew limit, not the hold stage's
  288 ps target, which is applied only before that route: sign-off's worst data slew on run 23's top is 307.9 ps
  at SS (`_40228_/A1`, limit 320 ps), where run 16's was 285 ps.
- The closure's extraction reads the top kinder than sign-off. An extraction in the session that read the routed
  DEF gave run 20's closed top setup +21.0 ps at SS, and the same database read by read_db +13.2 ps, as sign-off;
  since 383b989 the closed database is extracted in a session of its own (`flow/closure_extract.tcl`). On run 23's
  top that session reads setup +14.1 ps at SS, and sign-off +2.2 ps (`u_ctx_engine.words[38]` into slice 4's
  `ctx_req_wdata[38]`); the 15 ps closure margin for paths into slice pins covered it. Neither difference is
  examined (the DEF session's SPEF has 4% fewer resistors for the same capacitance).
- No `make signoff` from a clean checkout has run at the current commit. Run 23's top stages ran on run 22's build
  folder, from c680053's closure on, and 2fc3ada's stages by their recipe commands with make's `-o` on the closed
  top and the ECO slice: 2fc3ada changes `flow/closure.tcl`, an input of every closure stage, so a `make` there
  would have built both slices' closures again. Without `CLOSURE_SOURCE` the script runs as before, and the
  slices' databases are run 22's, built at a2102c8 and 2d75c8e (`runs/run22.rst`, `runs/run23.rst`).
- The ECO slice's rtl check rests on `[[retimed]]` for six registers of the ECO RTL that synthesis folds or drops
  (`signoff/npa_slice_eco.toml`): 125 of its 15,110 points rest on the check's random runs, among them
  `diagonal_fits_s16`, and in a trial those runs passed run 19's wrong patch. equiv proves the layout against the
  ECO synthesis in full. Why the base slice's check pairs the same registers without an entry is not known.
- The ECO slice's first routing round leaves about 100 violations (run 20: 100, run 19: 116), so its last resort
  routes every net again, clock nets too, and the base's timing does not carry over to it; its closure then mends
  hold by threshold swaps alone. Why the round leaves them is not examined.
- The top's chain ends are mended after routing (`flow/scan_ends.tcl`), not at the stitching after global
  placement, where a chain that ends on a synchronizer's first stage begins; changing the stitching would change
  the slice's stages' inputs too.
- The slow and typical views' clock-to-output arcs lie 1.8 to 2.6 ps earlier than flat timing of run 20's base
  top (`tap_data[0]`, `ctx_out_data[0]`), which is optimistic for setup at the receiver by as much; the fast
  view's lie 1.3 ps earlier, on the safe side for hold. Each delay table keeps the model's slope over the load,
  which carries no derate. The check arcs agree with flat timing to 0.01 ps at all three corners.
- The bench's case of a save and a restore against samples every 17 cycles reaches first-word waits of 2 to 17
  cycles at the slice port, not the 19 that the specification allows at interval 4, and the restore's first word
  is never held off in it.
- The model's port cycle at interval 4 counts only samples that are not frozen, while the RTL's also counts a
  frozen one, so in a cycle with an open slot the model may take a request word that the RTL holds one cycle.
- The top views' check of their clock tree paths against the model relies on a reading of how
  `write_timing_model` picks its pin (by the sum with a block's own tree, writing the top's part alone), taken
  from trials on run 17's synthesized, placed and clock-tree tops; on run 18's trial top, closed, the check passed
  at all three corners.
- Flat clock skew at FF: 113.6 ps over all 44,566 core clock pins on run 23's closed top (286.2 to 399.8 ps), 117.5 ps on run 21's closed top (ECO revision 124.0 ps
  over 44,582; best 106.6 ps in run 18; limit 100 ps), with 71.3 ps at SS. Three attempts have been made: chains
  balanced at SS (T9), 75 um repeaters judged at global route (4 ps gained for 8 ps more insertion, not taken) and
  the two-corner register shift on global routes (T11). After detailed routing the registers come 50 to 85 ps
  earlier than on global routes, and the closure's balance, which works at SS only, slows the register tree back;
  the earliest FF sink is a top register (`g_slice[0].tap_word[19]`, 289.4 ps) and the latest is in slice 3
  (406.9 ps). It is the one own check that fails, and why `make check-own` and `make eco-check` fail.
- The slices' inputs reach up to 493 ps of slew at SS on run 23's closed top by the flow's extraction (`scan_in[1]`, `ctx_req_wdata[0]` and `scan_in[0]` of slice 4 from 493.0 to 428.7 ps, `ctx_req_wdata[0]` of slice 5 400.7 ps; `test_mode` 56.3 to 67.9 ps)
  while the slice views tabulate their check arcs only up to 200 ps of input slew, so the top extrapolates there;
  flat timing times those pins at their real slews.
- T13's estimate of the whole design's mean clock arrival is the flow's own: it weights each slice's view window by
  the slice's sink count, and sat 0.1 ps from the flat mean on run 14's top and 2.8 ps early on run 20's, which
  a11f2ac's 5 ps margin covers. The flat check, not the estimate, is what judges the outputs (+3.7 ps in runs 15
  and 16, -0.6 ps in run 20; in run 21 no core output is among the 20 worst hold endpoints at FF).
- The top's hold costs about 28,000 hold buffers (27,911 of 61,532 cells in runs 15 and 16): every scan shift link
  leaves the clock tree with 0 to 30 ps of hold at FF and the repair keeps a 55 ps margin.
- Slice output load limits in the views (commit a0fd7db) are out again since ade786f; no top has been routed with
  them.
- The register files have a typical-only view, so every figure through them (slack, power, IR) is an estimate
  (`doc/integration.rst`, Register file model).

## Use

Tools: the machine's `signoff` command (the project's sign-off, required), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, SymbiYosys, z3 (the ECO patch's proofs), Python 3, GNU make, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Make `build/` a link to a folder outside the checkout before long runs.

The test command, which CI runs:

    make ci

It runs the model's self-test, checks that the generated vectors are current, runs `signoff run --only
lock,design,bench,mutants` on the top, `--only lock,design,bench` on the slice and `--only coverage` on both,
builds the bench at the other update interval, runs the ECO patch's proofs on their aliasing case
(`tests/eco_patch/run.sh`), takes the slice through global placement, runs `signoff run
--early` on both levels and holds the placed slice to its floorplan and scan targets.

The full build and sign-off, about five hours on 15 cores and 47 GB:

    make signoff

It rebuilds both levels of the base revision from a clean build folder, builds the ECO revision on the closed
base (`make eco-slice eco-top`, from `eco/*.patch` applied to a copy of the checkout), runs `signoff run` on all
four, the project's own checks on both revisions (`make check-own` and `make eco-check`; `make check-own-bad` shows
each check failing on its bad input, and the own checks include formal proofs that the two surviving slice mutants
agree with their modules under the slice's input contract), and writes the hand-off views of both revisions
(`make handoff`: GDS, LEF, Liberty for three corners, netlist, SPEF and stand-alone SDC of each level and revision
in `build/handoff/`). `make view-flat` and `make eco-view-flat`, after it, compare arcs of the top's views with
the flat layout. `doc/integration.rst` describes the block for integration, and `doc/pin_order.rst` (generated
by `make pin-table`) its pins.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels |
| `tb/` | top-level testbench and the SRAM model |
| `model/` | bit-accurate reference model and its self-test |
| `tests/` | generated vectors with their generator, bad inputs of the own checks, the other-interval test |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | the two ECO patches (RTL, model, bench and specification text) and their make rules |
| `scripts/` | own checks, hand-off and ECO patch generator |
| `signoff/` | sign-off configurations, locked limits and pending rows |
| `doc/` | specification, interface, design review, plan, integration notes, pin order |
| `runs/` | run table, run records, layout pictures and `signoff.csv` |
