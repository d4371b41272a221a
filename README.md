# Errai-NPA

Errai-NPA is the adaptive noise-predictor engine of a 32-track tape read-channel SoC. For every track, decided-bit
pattern and tape direction it keeps a 2x2 inverse-correlation matrix, two whitening taps and an error variance, and
updates them by exponentially weighted RLS in fixed point. Eight hardened slices (`npa_slice`, two 128x64 SRAM
macros each) serve four tracks apiece under a top level (`npa_top`) that decodes in-band configuration, keeps
per-track counters, answers status requests and saves and restores contexts on a 400 MHz fabric clock. The target
is ASAP7 at 1.0 GHz.

![Routed top](runs/npa_top_closed.png)

The picture is the closed top of run T9: two columns of four slices facing the spine, which holds the top's own
logic, with the sample and tap pins on the north edge. `runs/npa_top_place_cells.png` shows the spine's own cells
at placement (registers red, logic blue, hold buffers yellow), and the routed slice is in
`runs/npa_slice_closed.png`.

## Targets and results

Slice figures come from slice run 12, built by `make signoff` from an empty build folder at commit 309f196 (and
its views again at ade786f), with SIGNOFF PASS at both commits and run 11's figures to the last digit
(`runs/run12-t10.rst`). Top figures come from run T9 on run 11's slices, made by make at a929225 through routing
and its first closure; the closure was run again by hand with the closure script of 4b3ab87 (which keeps cell sizes)
and the top's views written by hand, and sign-off and the own checks ran on that (`runs/run11-t9.rst`). The tops of
run 12 (T10a to T10d) did not reach sign-off and are described in `runs/run12-t10.rst`. Figures marked T8
come from `runs/run10-t8.rst`. Timing is from sign-off at SS for setup and FF for hold, with extracted parasitics
and 5% OCV. Macro timing rests on a typical-only view and is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| clock, slice | 1.0 GHz | setup +10.3 ps, hold +10.8 ps (run 10: +10.4 ps, +9.2 ps) | run 12 sign-off (and run 11) |
| clock, top | 1.0 GHz core, 400 MHz fabric | sign-off setup -30.3 ps at SS on `ctx_req_addr[4]` into slice 0, 5 endpoints (miss; -15.7 ps in the flow); hold +20.2 ps (T8: -4.8 ps, -6.6 ps) | T9 sign-off |
| flat timing | setup and hold met across both levels | setup -12.5 ps at SS in mode func on `ctx_req_addr[4]` into slice 0 (miss; T8: -46.6 ps); hold met, +6.1 ps at FF (T8: -4.4 ps); mode shift met | flat check, T9 |
| insertion, skew | at most 595 ps, 100 ps over all flop and register-file pins | over all 44,566 core clock pins 486.4 to 559.8 ps with 73.4 ps of skew at SS (met; T8: 596.7 ps, 82.6 ps); 115.8 ps of skew at FF (miss by 15.8 ps; T8: 136.3 ps) | flat clock check, T9 |
| port skew | port registers within 50 ps of their mean | 36.1 ps at SS, 21.6 ps at FF over 579 port registers (T6: 62.8 ps) | T8 sign-off |
| S7 reserve | at least 250 ps of setup slack at SS | 338.7 ps at `fraction_s7[2]` (run 9: 200.5 ps) | `make check-s7`, run 11 |
| slice cells | 27,000 estimated, 54,000 locked | planned size corrected to the first synthesis at `UPDATE_INTERVAL` 4: about 36,400 (36,403 in runs 9 and 10) | first synthesis, run 10 |
| top own cells | 12,000 estimated, 24,000 locked | planned size corrected to the first synthesis: about 30,200 (30,218 in T8, within the 1.5 times that the size check allows) | T8 |
| throughput | updates_per_kcycle >= 250 | 250 at interval 4 (500 at interval 2) | bench workload |
| turnaround | at most 20 cycles | 17 plus at most 2 of wait | specification, bench |
| slice outline | 12,700 to 12,960 um2 die (goal) | 158.98 x 80.73 um die, 12,834 um2; core 156.82 x 78.57 um, 46.3% at floorplan | run 10, outline check |
| top outline | 176,360 to 179,920 um2 die (goal), channels at most 12 um | 515.86 x 345.33 um die, 178,143 um2; channels 5.91 to 5.96 um | T8, outline check |
| SLVT share | at most 32% of cells | 11.2% slice, 7.1% top | SLVT check, run 11 and T9 |
| IR drop, power | 1.0% slice, 2.0% top | slice 23.9 mW, top 201.6 mW, both pass | sign-off, run 11 and T9 |
| electrical | slew, capacitance, fanout | both levels pass; slice clock slew at TT at most 44.2 ps (limit 60 ps) | run 11 and T9 sign-off |
| bench | self-checking, mutants, coverage | 10 runs pass; mutants 30/30 and 20/20 (top), 29/30 and 19/20 (slice, both survivors proved equal under the slice's input contract); lines and branches 100%; gate-level runs of the routed top pass | sign-off, run 10 and T8 |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 29 checks passed (run 12, from an empty folder at 309f196); top: SIGNOFF FAIL, 27 checks passed, open: slack (setup); levels failed only on its pending row, which nothing failed under and is now removed | run 12 and T9 |

The outlines are derived in `doc/plan.rst` (Floorplan and clocking). The slice's 5,091 um2 of cells, 562 um2 of
macros and 47 um2 of taps give 5,700 um2, and at 46% that is a 12,391 um2 core, which at 2:1 on the row and track
grid is 156.82 x 78.57 um, with a margin of 1.08 um all round. The top's height is four slice dies (80.73 um each) and
three channels of 5.94 um plus one spare row, 341.01 um, and the 3:2 outline gives its width, 511.54 um, with a
margin of 2.16 um all round.

## Status

Closed: specification, reference model, full RTL of both levels, the top-level bench with ten runs passing at both
update intervals, mutants and coverage, synthesis, scan, floorplan, placement, clock trees, routing and GDS of both
levels. Slice runs 11 and 12 keep the S7 reserve (338.7 ps) and give SIGNOFF PASS; run 12 was made by `make
signoff` from an empty folder. Top run T9, on run 11's slice, passes
sign-off's LVS, placement, routing, grid, power, gate-level, equivalence, crossings, bench, mutants and coverage
checks, and the project's SLVT, outline, four-state, scan shift, S7 and mutant-proof checks, with flat hold met and
flat insertion at SS within its limit. Both ECO patches (denominator clamp, diagonal saturation flag) pass bench,
mutants and coverage on the patched RTL at both levels. `make handoff` writes GDS, LEF, Liberty at three corners,
netlist, SPEF by corner and stand-alone SDC by mode for each revision and level, and `doc/integration.rst` and the
generated pin table `doc/pin_order.rst` describe the block for integration (sign-off figures of T9 and run 12; the
hand-off SDC's latencies and the pin table from T4, the last top through `make handoff`).

Open, each in `signoff/pending` with its figure and cause:

- Top setup on the slice views in T9: sign-off -30.3 ps at SS on `ctx_req_addr[4]` into slice 0 (5 endpoints; -15.7
  ps in the flow, flat -12.5 ps). The register sat at the south end of the spine, 355 um of wire from slice 0 (267
  ps where the port budget allows 150). Since 309f196 the top's placement moves every register that reaches four or
  more slices to the centre of their pins (`flow/broadcast.tcl`), which on T9's floorplan took that path's arrival
  at placement from 359 to 277 ps; no top with it has been routed yet (`runs/run12-t10.rst`).
- The top of run 12: T10a and T10b stopped in the clock tree stage, whose hold repair added over 8,400 buffers
  before the balance on global routes and hit its buffer limit; since d99f91e the top's hold is repaired on global
  routes only. T10c, from T10b's placement at d99f91e, then stopped on its insertion check on the trial global
  route (615.3 ps, limit 595), after the balance on placement estimates had gone back and forth to its step limit;
  7259af5 stops that balance at its target and gives the leaf trim six rounds. T10d, from the same placement at
  7259af5, passed the clock tree stage (insertion 496.9 to 563.7 ps on the trial global route) and ended the setup
  repair on global routes at -0.4 ps (T9: -13.9 ps), but its hold repair there met 8,100 endpoints short of the
  55 ps margin (T9: 495), after a leaf trim of 668 buffers on a register window of 56 ps (T9: 37 and 33 ps).
- Flat clock skew at FF: 115.8 ps over all 44,566 core clock pins in T9 (limit 100 ps; T8 136.3 ps). The slices'
  clock feeds are close to half wire delay, which the fast corner does not shorten, so feeds balanced at SS come
  apart at FF: the bottom row's slices come 36 ps later than the top row's at FF, 3 ps at SS. A 75 um repeater
  spacing judged at global route gained 4 ps of FF spread for 8 ps more insertion at SS and was not taken.
- Slice output load limits in the views (commit a0fd7db) are out again since ade786f; T10a ran with them and T10b
  without, and both stopped at the same point, so they were not its cause, but no top has been routed with them.
- The ECO revision's physical patch: on run 10's closed slice the patch leaves 4 to 6 M2 shorts through rounds of
  routing and a full detailed route, at pins of existing cells that the patch reconnects in dense rows; moving the
  new cells near them again did not clear them (`runs/run12-t10.rst`). No ECO views, ECO sign-off or ECO top have
  been made, and release 1.0 is not cut.
- A `make signoff` of one commit from an empty folder through the top and the ECO revision. Run 12 ran from an
  empty folder at 309f196 and passed at the slice; its top stopped in the clock tree stage.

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
