include = "signoff/npa_slice.limits.toml"
design = "designs/npa_slice_eco.json"

[files]
synth = "build/eco/slice/synth.v"
odb = "build/eco/slice/closed.odb"
gds = "build/eco/slice/closed.gds"

# FROZEN DESIGN
# The ECO starts from the base slice's closed database, whose clock tree, pins and outline it
# keeps. The legalizer moves only the new cells, and the dead cells that the patch removes are
# combinational, so neither touches the tree.
[frozen]
start = "build/eco/base_slice/closed.odb"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["diagonal_flag$_SDFF_PP0_", "u_datapath.diagonal_fits_s16$_DFF_P_", "u_datapath.exponent_s7[1]$_SDFF_PP0_", "u_datapath.exponent_s7[1]$_SDFF_PP1_", "u_datapath.exponent_s7[2]$_SDFF_PP0_", "u_datapath.exponent_s7[2]$_SDFF_PP1_"]
reason = "diagonal_flag$_SDFF_PP0_ is the sticky diagonal saturation flag of the second ECO and u_datapath.diagonal_fits_s16$_DFF_P_ the S16 register of its compare; both are new flops, each joined to an existing leaf net of its clock (the free clk_core leaf and the S16 stage gate's leaf), so they are the only new sinks of the frozen tree. u_datapath.exponent_s7[1] and [2] are the same flops in the same places on the same leaves: the clamp gives them a reset value of 1, so the ECO synthesis names them $_SDFF_PP1_ where the base has $_SDFF_PP0_, and the ECO stage renames them to match"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 1000

# MODES
[[mode]]
name = "func"
sdc = ["constraints/npa_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npa_slice.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/tree/tb/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"

# REGISTERS OF THE RTL THAT THE LAYOUT DOES NOT KEEP
# Synthesis replaces these registers of the RTL by constants or drops them, so the layout has no
# partner for them, and the rtl check left them free at the start: run 19's ECO slice failed it on
# 106 registers of u_mul_5's product, all behind them. The base slice's check pairs the same
# registers without an entry. What they feed rests on the check's random runs; equiv proves the
# layout against the ECO synthesis in full.
[[retimed]]
registers = ["u_datapath.seed_s9[8]", "u_datapath.g_share_4.u_mul_5.operand_b[22]", "u_datapath.g_share_4.u_mul_7.operand_b[26]", "u_datapath.e3_rows[2]", "u_datapath.e3_rows[1]", "u_datapath.e3_rows[0]"]
reason = "bit 8 of the reciprocal seed is 1 in every entry of the seed table (257 to 508), so seed_s8[8] (u_mul_5's operand_b[22]), seed_s9[8] and seed_s10[8] (u_mul_7's operand_b[26]) hold a constant 1, which synthesis folds into the multipliers; e3_rows[2:0] are bits 2 to 0 of u_mul_10's sum row, which feed only bits 2 to 0 of the n11 sum that nothing reads, so synthesis drops them"

# PORT BUDGETS
# The slice's own budgets, derived from the top in constraints/npa_slice.sdc: a top register drives each input
# and captures each output across the spine, leaving 250 ps outside the slice in mode func. Shift mode adds
# 0.5 ns for the spine and the lock-up latch to the top's 3.0 ns.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# COVERAGE
[[coverage.exclude]]
module = "npa_event_queue"
text = ["if (first_valid) begin", "end else if (second_valid) begin"]
reason = "a second pending event exists only after two decisions in one cycle, and no decision can follow in the next cycle, since the holding register is then empty and samples arrive two cycles apart"

[[coverage.exclude]]
module = "npa_saturate"
text = ["assign result = negative ? '0"]
reason = "the unsigned clamps take e*e and the variance update with its rounding constant, which are never negative"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["spare_out[1]", "spare_out[2]", "spare_out[3]"]
reason = "driven low; spare_out[0] carries the diagonal saturation flag, and the top uses no other bit"
