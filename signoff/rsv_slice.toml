include = ["signoff/rsv_slice.limits.toml", "signoff/rsv_slice.sources.toml"]
design = "designs/rsv_slice.json"

[files]
synth = "build/rsv_slice/synth.v"
def = "build/rsv_slice/final.def"
gds = "build/rsv_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsv_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsv_slice.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement; the swap also puts test_mode on the test enable of the clock gates that synthesis inferred, whose enable it ties low"

# Slice ports meet a column-stage register in the engine: 300 ps each way, derived in the specification.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Release 1.2's power goals: standard cells at most 85% of release 1.1's 18.656 mW (slice-whole-6), and no
# more power in all than its 73.70 mW.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 15.85

[[goal]]
figure = "power_mw"
max = 73.70
