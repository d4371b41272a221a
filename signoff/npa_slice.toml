include = "signoff/npa_slice.limits.toml"
design = "designs/npa_slice.json"

[files]
synth = "build/slice/synth.v"
odb = "build/slice/final.odb"
gds = "build/slice/final.gds"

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
model = ["tb/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"
