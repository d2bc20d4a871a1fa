include = ["signoff/rsv_engine.limits.toml", "signoff/rsv_engine.checks.toml"]

# The supply ECO of release 1.1 on the routed engine, whose DEF is its start.
[files]
synth = "build/rsv_engine/synth.v"
def = "build/rsv_engine/grid_eco.def"
gds = "build/rsv_engine/grid_eco.gds"

[frozen]
start = "build/rsv_engine/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4", "V5"]
reason = "a metal-only change: supply straps on M7 and M8 with their vias from the slices' M6 pins to M9 are added; no cell, pin or signal wire changes"

# The ECO's own targets: release 1.1's static drop goal, and release 1.2's power goals, standard cells at
# most 85% of release 1.1's 25.449 mW (eco-whole-2) and no more power in all than its 467.65 mW.
[[goal]]
figure = "ir_drop_pct"
max = 1.8

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 21.63

[[goal]]
figure = "power_mw"
max = 467.65
