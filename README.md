# Errai-NPA

Errai-NPA is the adaptive noise-predictor engine of a 32-track tape read-channel SoC. For every track, decided-bit
pattern and tape direction it keeps a 2x2 inverse-correlation matrix, two whitening taps and an error variance, and
updates them by exponentially weighted RLS in fixed point. Eight hardened slices (`npa_slice`, two 128x64 SRAM
macros each) serve four tracks apiece under a top level (`npa_top`) that decodes in-band configuration, keeps
per-track counters, answers status requests and saves and restores contexts on a 400 MHz fabric clock. The target
is ASAP7 at 1.0 GHz.

![Routed top](runs/npa_top_closed.png)

The picture is the closed top of run 20 (signed off; run 21 adds 12 hold buffers to it): two columns of four slices facing the spine, which holds the top's own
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

Runs 17 to 21 laid this RTL out (`runs/run17.rst` to `runs/run21.rst`). The figures below come from runs 20 and
21, on run 19's build folder and a copy of it, each stage by its recipe commands. Run 20 (at 67e92ea) ran the top's
closure again from run 19's route (threshold swaps, the chain-end move of `flow/scan_ends.tcl`, the hold stage),
built the ECO revision on it and signed off all four configurations; its flat check missed hold at `tap_data[15]`
by 0.6 ps. Run 21 ran the hold stage of a11f2ac, which holds the core outputs 5 ps beyond its estimate of the
whole design's mean clock arrival, again on a copy of run 20's closed top (12 hold buffers), built the ECO top on
it and signed off both tops; the slices are run 20's. Both tops have the `test_mode` tree of before 2d75c8e,
whose slew read 315 ps in run 20's sign-off. Run 22's slices, built again from an empty folder, gave the same
sign-off figures as run 20's. No `make signoff` from a clean checkout has run at this commit (Open, below).

| level | revision | runs 20 and 21 |
|---|---|---|
| `npa_slice` | base | run 20: SIGNOFF PASS, 28 checks: setup +6.3 ps at SS, hold +3.8 ps at FF, 23.9 mW, 36,472 cells (the database of runs 17 to 19) |
| `npa_top` | base | run 21: SIGNOFF PASS, 29 checks: setup +13.2 ps at SS, hold +32.5 ps at FF, 201.4 mW, IR 1.94% (VDD) and 1.89% (VSS); flat timing met in both modes at SS and FF (func FF hold +3.8 ps) |
| `npa_slice` | ECO | run 20: SIGNOFF PASS, 29 checks: setup +6.3 ps at SS, hold +5.1 ps at FF, 24.0 mW; 159 cells added, 8 removed, 0 moved (sign-off goals: at most 300 and 1,000) |
| `npa_top` | ECO | run 21: SIGNOFF PASS, 30 checks: setup +10.3 ps at SS, hold +23.3 ps at FF, 201.9 mW; the base top's database with the ECO slice, 0 cells added (frozen); flat timing met in both modes at SS and FF (func FF hold +1.5 ps) |

A `make signoff` of a2102c8 from a clean checkout failed sign-off of both tops on the SS slew limit at one pin of
the `test_mode` tree, `porttree_test_mode_1_1/A`, 334.7 ps against 320 ps, in both modes. `test_mode` is held by
case analysis in both sign-off modes, so no stage after the floorplan mends the slew of its nets. Since 2d75c8e the
floorplan builds that tree with branch 2 and BUFx8 buffers, the root at the middle of its loads and a chain of
repeaters from the port, every net within 100 um of its driver and every buffer FIRM on a row site
(`flow/port_trees.tcl`). Run 22 built both levels from an empty folder with it (`runs/run22.rst`): both slices
pass sign-off with run 20's figures, and the tree's worst slew at SS is 81.6 ps on the route stage's SPEF (slice
pins 65.0 to 72.5 ps). The top's closure then stopped in its hold stage, whose incremental global route gave the
detailed router no guide for the nets of a driver upsized in place (DRT-0626); db8ec5b routes every net globally
again in that case, and with it the router had guides again, but the stage had not finished when the run ended.
No top has been signed off with the new tree (Open, below).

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

- Neither top has been signed off with the `test_mode` tree of 2d75c8e. The last sign-off of a top with the old
  tree failed `electrical` (slew/func/SS and slew/shift/SS, 334.7 ps at `porttree_test_mode_1_1/A`, limit 320 ps)
  in both revisions. Run 22 reached the top's closure (setup +1.1 ps at SS, hold +55.0 ps at FF) and stopped in
  the hold stage; with db8ec5b the stage's router had its guides again, and its second routing round was still
  running (42 violations) when the run ended, so no closed top has come of it. The ECO top, the own checks and
  the hand-off have not run on the new tree either.
- The closure's extraction read the top 7.8 ps kinder than sign-off: an extraction in the session that read the
  routed DEF gave run 20's closed top setup +21.0 ps at SS, and the same database read by read_db +13.2 ps, as
  sign-off. 383b989 extracts the closed database in a session of its own (`flow/closure_extract.tcl`); no top has
  been closed with it. On run 19's slice both sessions give the same figures. Why the DEF session differs on the
  top (its SPEF has 4% fewer resistors for the same capacitance) is not examined.
- No `make signoff` from a clean checkout has run at the current commit. The figures of runs 20 and 21 come from
  stages run by their recipe commands on run 19's build folder and a copy of it, at the commits that their
  records name; run 20's hold stage wrote its routing request in the format of 67e92ea by hand, and no top has
  been closed with 383b989's extraction (`runs/run20.rst`, `runs/run21.rst`).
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
- Flat clock skew at FF: 117.5 ps over all 44,566 core clock pins on run 21's closed top (ECO revision 124.0 ps
  over 44,582; best 106.6 ps in run 18; limit 100 ps), with 71.3 ps at SS. Three attempts have been made: chains
  balanced at SS (T9), 75 um repeaters judged at global route (4 ps gained for 8 ps more insertion, not taken) and
  the two-corner register shift on global routes (T11). After detailed routing the registers come 50 to 85 ps
  earlier than on global routes, and the closure's balance, which works at SS only, slows the register tree back;
  the earliest FF sink is a top register (`g_slice[0].tap_word[19]`, 289.4 ps) and the latest is in slice 3
  (406.9 ps). It is the one own check that fails, and why `make check-own` and `make eco-check` fail.
- The slices' inputs reached up to 510 ps of slew at SS in runs before run 22 (`scan_in`, `test_mode`, `ctx_req_wdata` of slices 0 and 4; `test_mode` now 65.0 to 72.5 ps on run 22's route-stage SPEF)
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
