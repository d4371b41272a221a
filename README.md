# Errai-NPA

Errai-NPA is the adaptive noise-predictor engine of a 32-track tape read-channel SoC. For every track, decided-bit
pattern and tape direction it keeps a 2x2 inverse-correlation matrix, two whitening taps and an error variance, and
updates them by exponentially weighted RLS in fixed point. Eight hardened slices (`npa_slice`, two 128x64 SRAM
macros each) serve four tracks apiece under a top level (`npa_top`) that decodes in-band configuration, keeps
per-track counters, answers status requests and saves and restores contexts on a 400 MHz fabric clock. The target
is ASAP7 at 1.0 GHz.

![Routed top](runs/npa_top_closed.png)

The picture is the closed top of run 14: two columns of four slices facing the spine, which holds the top's own
logic, with the sample and tap pins on the north edge. `runs/npa_top_place_cells.png` shows the spine's own cells
at placement (registers red, logic blue, hold buffers yellow), and the routed slice of run 14 is in
`runs/npa_slice_closed.png`.

## Targets and results

Figures come from run 14 unless named otherwise: one `make signoff RECORD=--record` from an empty build folder
that built and signed off both levels and ran the project's own checks, started at f0b7be3 with the worktree moved
to 6c0b031 and 76b9dfd before the stages that read what they change (`runs/run14-t12.rst` says which). Its make
run was stopped after the own checks, before its ECO and hand-off steps; the top's sign-off was run once more in
the same folder after the two pending rows that it no longer failed had been removed (into `build/signoff_top_final`, with `signoff/pending` holding only a project check's row). Timing is from
sign-off at SS for setup and FF for hold, with extracted parasitics and 5% OCV, where sign-off is named; flow and
flat figures are the project's own STA on the same parasitics. Macro timing rests on a typical-only view and is an
estimate.

| target | specification | measured | source |
|---|---|---|---|
| clock, slice | 1.0 GHz | setup +10.3 ps at SS, hold +10.8 ps at FF (runs 11 to 14 the same to the last digit) | run 14 sign-off |
| clock, top | 1.0 GHz core, 400 MHz fabric | sign-off setup +5.5 ps at SS, hold +27.6 ps at FF; flow after the closure +5.5 ps, +24.8 ps (T11g: sign-off +5.3 ps, +14.5 ps) | run 14 sign-off |
| flat timing | setup and hold met across both levels | func SS setup +9.2 ps, hold +36.1 ps; shift SS +319.4 ps, +36.1 ps; shift FF +567.1 ps, +5.6 ps; func FF hold misses by 5.0 ps at 9 `tap_data` outputs (T11g: met, +6.4 ps) | flat check, run 14 |
| insertion, skew | at most 595 ps, 100 ps over all flop and register-file pins | over all 44,566 core clock pins 483.8 to 566.0 ps with 82.2 ps of skew at SS (met); 120.3 ps of skew at FF (miss; best 110.7 ps in T11g, T9 115.8 ps) | flat clock check, run 14 |
| port skew | port registers within 50 ps of their mean | 45.7 ps at SS, 30.1 ps at TT, 25.6 ps at FF over 579 port registers (limit 50 ps) | run 14 sign-off |
| S7 reserve | at least 250 ps of setup slack at SS | 338.7 ps at `fraction_s7[2]` (runs 11 to 14 the same) | `make check-s7`, run 14 |
| slice cells | 27,000 estimated, 54,000 locked | planned size corrected to the first synthesis at `UPDATE_INTERVAL` 4: about 36,400 (36,403 in runs 9 to 14) | first synthesis, run 14 |
| top own cells | 12,000 estimated, 24,000 locked | planned size corrected to the first synthesis: about 30,200 (30,218, within the 1.5 times that the size check allows) | run 14 |
| throughput | updates_per_kcycle >= 250 | 250 at interval 4 (500 at interval 2) | bench workload |
| turnaround | at most 20 cycles | 17 plus at most 2 of wait | specification, bench |
| slice outline | 12,700 to 12,960 um2 die (goal) | 158.98 x 80.73 um die, 12,834 um2; core 156.82 x 78.57 um, 46.3% at floorplan | run 14, outline check |
| top outline | 176,360 to 179,920 um2 die (goal), channels at most 12 um | 515.86 x 345.33 um die, 178,143 um2; channels 5.91 to 5.96 um | outline check, run 14 |
| SLVT share | at most 32% of cells | 11.15% slice, 6.72% top | SLVT check, run 14 |
| IR drop, power | 1.0% slice, 2.0% top | slice 0.83% and 23.9 mW; top 1.93% (VDD) and 1.89% (VSS) and 201.7 mW; both pass, the top's IR with 0.07 points to spare | run 14 sign-off |
| electrical | slew, capacitance, fanout | slice passes (clock slew at TT at most 44.2 ps, limit 60 ps); top passes: worst data slew 285 ps at SS (`u_ctx_in_fifo` D pin, limit 320 ps; T11g 326.6 ps), clock slew at TT at most 34.5 ps (limit 60 ps; T11g 62.7 ps) | run 14 sign-off |
| bench | self-checking, mutants, coverage | 10 runs pass; mutants 30/30 and 20/20 (top), 29/30 and 19/20 (slice, both survivors proved equal under the slice's input contract); lines and branches 100%; gate-level runs of the routed top pass | run 14 sign-off |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 28 checks passed; top: SIGNOFF PASS, 29 checks passed, from the second sign-off run in run 14's folder (the make run's own one failed only the two pending rows that no longer had a miss under them) | run 14 |
| ECO revision | SIGNOFF PASS at both levels | not signed off: the ECO slice on run 14's base routes clean and passes LVS, DRC, slack and electrical at 08693ea, but its patch stored the complement in every changed register (equivalence and gate-level runs fail); 6bb2e3f corrects the patch: on run 14's base its layout routes clean (38 cells added, 0 moved, flow setup +10.3 ps, hold +9.6 ps) and passes equivalence, LVS, frozen and all 24 gate-level runs in partial sign-off runs; no full ECO sign-off, no ECO top | `runs/run14-t12.rst` |

The outlines are derived in `doc/plan.rst` (Floorplan and clocking). The slice's 5,091 um2 of cells, 562 um2 of
macros and 47 um2 of taps give 5,700 um2, and at 46% that is a 12,391 um2 core, which at 2:1 on the row and track
grid is 156.82 x 78.57 um, with a margin of 1.08 um all round. The top's height is four slice dies (80.73 um each) and
three channels of 5.94 um plus one spare row, 341.01 um, and the 3:2 outline gives its width, 511.54 um, with a
margin of 2.16 um all round.

## Status

Closed: specification, reference model, full RTL of both levels, the top-level bench with ten runs passing at both
update intervals, mutants and coverage, synthesis, scan, floorplan, placement, clock trees, routing and GDS of both
levels. Run 14 built both levels in one `make signoff` from an empty folder. The slice gives SIGNOFF PASS with the
S7 reserve kept. The top gives SIGNOFF PASS (29 checks; setup +5.5 ps, hold +27.6 ps) and passes flat timing at SS in both modes and at FF in mode shift, flat insertion and SS skew, SLVT, outline, four-state, scan shift, S7 and the mutant proofs; it misses the flat FF skew and the flat FF hold of 9 outputs in mode func (below). The two slew misses of T11g are fixed at their causes (`runs/run14-t12.rst`):
split buffers of the register tree's trim now sit at their registers' centre and take the tree's leaf buffer for
more than 8 registers, and the closure repairs data slew over 288 ps at SS on the extracted parasitics, on nets into
standard cells only, with an ECO route. Both ECO patches (denominator clamp, diagonal saturation flag) pass bench,
mutants and coverage on the patched RTL at both levels. `make handoff` writes GDS, LEF, Liberty at three corners,
netlist, SPEF by corner and stand-alone SDC by mode for each revision and level; it was run on run 14's base by
hand (`make handoff pin-table` with the closed databases marked up to date), and `doc/integration.rst` and the
generated pin table `doc/pin_order.rst` (unchanged, checked against run 14's routed top) describe the block.

Open, each in `signoff/pending` with its figure and cause where it is a check's miss:

- Flat clock skew at FF: 120.3 ps over all 44,566 core clock pins in run 14 (limit 100 ps; best 110.7 ps in T11g,
  T9 115.8 ps), with 82.2 ps at SS. Three attempts have been made: chains balanced at SS (T9), 75 um repeaters judged
  at global route (4 ps gained for 8 ps more insertion, not taken) and the two-corner register shift on global
  routes (T11). After detailed routing the registers come 50 to 85 ps earlier than on global routes, and the
  closure's balance, which works at SS only, slows the register tree back; the earliest FF sink is a top register
  (`g_slice[1].tap_word[13]`, 290.9 ps) and the latest is in slice 7 (411.2 ps).
- Flat hold at FF in mode func: -5.0 ps at 9 `tap_data` outputs. The flat check counts the outputs' budget from
  the mean arrival over both levels (318.5 ps at FF), and the top's `tap_word` registers launch at 257.7 ps; it is
  the same early register tree as the skew above. Sign-off of the top, which counts from the top's own registers,
  passes these outputs.
- The slices' inputs reach up to 510 ps of slew at SS (`scan_in`, `test_mode`, `ctx_req_wdata` of slices 0 and 4)
  while the slice views tabulate their check arcs only up to 200 ps of input slew, so the top extrapolates there;
  flat timing times those pins at their real slews.
- The top's hold costs about 28,000 hold buffers (run 14: 27,881 of 61,502 cells): every scan shift link leaves
  the clock tree with 0 to 30 ps of hold at FF and the repair keeps a 55 ps margin.
- Slice output load limits in the views (commit a0fd7db) are out again since ade786f; no top has been routed with
  them.
- The ECO revision: the slice's physical patch now routes clean on run 14's base (the wires over new cells are routed again with new guides, and two registers renamed for their new type of cell), but at 08693ea every changed register stored the complement of its new value, so equivalence and every gate-level run of the layout failed; 6bb2e3f builds the D pins' own literals, and its layout on run 14's base routes clean and passes equivalence, LVS, frozen (`signoff run signoff/npa_slice_eco.toml --only equiv,lvs,frozen,goals`; goals errs in a partial run, which measures no die area) and all 24 gate-level runs (`--only gatesim`); the full ECO sign-off (power, IR, timing, DRC and the rest in one run) has not run on it. No ECO top, ECO views at the top, ECO hand-off or release 1.0 have been made.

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
project's own checks (`make check-own`; `make check-own-bad` shows each of them failing on its bad input). The own checks include formal proofs that the two surviving slice mutants agree with their modules under the slice's input contract (`make check-mutant-proofs`). Then it builds and signs off the ECO revision (`make eco`) and writes the hand-off views.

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
