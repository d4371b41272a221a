include = "signoff/npa_top.limits.toml"
design = "designs/npa_top_eco.json"
patience = 4

[files]
synth = "build/eco/top/synth.v"
odb = "build/eco/top/closed.odb"
gds = "build/eco/top/closed.gds"

# FROZEN DESIGN
# The ECO starts from the base top's closed database, whose clock tree, pins and outline it
# keeps. It puts the ECO slice's views in place of the base ones and adds only hold buffers on
# the flag's paths into the status word, where they need them. Where they need none, the ECO
# top's database is the base's, byte for byte, and the command refuses to compare a database with
# a copy of itself ("frozen.start is the final layout itself"). The start is therefore the base
# top's DEF, which flow/closure_hold.tcl writes from the same database as closed.odb.
[frozen]
start = "build/eco/base_top/closed.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 100

# MODES
[[mode]]
name = "func"
sdc = ["constraints/npa_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npa_top.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/tree/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "npa_slice"
lef = "build/eco/slice/views/npa_slice.lef"
gds = "build/eco/slice/closed.gds"
lib = { slow = "build/eco/slice/views/npa_slice_slow.lib", fast = "build/eco/slice/views/npa_slice_fast.lib", typical = "build/eco/slice/views/npa_slice_typical.lib" }
report = "build/eco/signoff_slice/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"

# TEST PORT BUDGETS
# In mode func the scan ports carry nothing, so they get a small budget of their own, which the
# SDC sets on inputs and outputs alike.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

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
what = "latch"
names = ["lockup_*"]
reason = "lock-up latches where a scan chain leaves a slice, open while the clock is low, so that the slice's last bit is held for half a cycle"

[[allow]]
what = "constant_output"
names = ["ctx_out_data[63]"]
reason = "bit 63 marks command words, which only ctx_in carries, so every answer word on ctx_out has it clear"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ctx_in_fifo.read_gray", "u_ctx_in_fifo.write_gray", "u_ctx_out_fifo.read_gray", "u_ctx_out_fifo.write_gray", "u_status_fifo.read_gray", "u_status_fifo.write_gray", "u_reset_ctrl.core_request", "u_reset_ctrl.fab_ack"]
reason = "Gray-coded FIFO pointers, one bit changing per word, and the level handshake of the reset controller, each through two flops of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_ctrl.u_sync_core_reset.first_stage"]
modes = ["func"]
reason = "asynchronous core reset input, synchronized in its own domain before any use"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_reset_ctrl.u_sync_fab_reset_local.first_stage"]
modes = ["func"]
reason = "asynchronous fabric reset input, synchronized in its own domain before any use"

[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.u_sync_core_reset.q", "u_reset_ctrl.u_sync_fab_reset_local.q"]
reason = "each domain's synchronized reset is seen by the other domain through a synchronizer of its own, for the reset handshake"

# The base configuration lists g_slice[*].u_slice.spare_out into u_status_queue.value as a static crossing,
# because the base slice ties it low and its view has no arc. In this revision spare_out[0] is the slice's
# diagonal saturation flag, a register whose view times it on clk_core, so that path is an ordinary timed
# core-clock path and the entry is left out.

[[crossing]]
scheme = "qualified"
from = ["u_status_fifo.g_entry[*].stored"]
to = ["u_status_port.sts_data", "u_status_port.value"]
reason = "status FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ctx_out_fifo.g_entry[*].stored"]
to = ["u_ctx_out.ctx_out_data", "u_ctx_out.taps_word"]
reason = "context answer FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ctx_in_fifo.g_entry[*].stored"]
reason = "context command FIFO words, read only once the synchronized write pointer shows them written"
