include = "signoff/npa_top.limits.toml"
design = "designs/npa_top.json"
patience = 4

[files]
synth = "build/top/synth.v"
odb = "build/top/closed.odb"
gds = "build/top/closed.gds"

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
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "npa_slice"
lef = "build/slice/views/npa_slice.lef"
gds = "build/slice/closed.gds"
lib = { slow = "build/slice/views/npa_slice_slow.lib", fast = "build/slice/views/npa_slice_fast.lib", typical = "build/slice/views/npa_slice_typical.lib" }
report = "build/signoff/npa_slice/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"

# TEST PORT BUDGETS
# In mode func the scan ports carry nothing, so the inputs get a small budget of their own and
# the outputs, which nothing captures in that mode, none.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.0]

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
