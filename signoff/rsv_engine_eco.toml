include = ["signoff/rsv_engine.limits.toml", "signoff/rsv_engine.checks.toml"]

# The supply ECO of release 1.1 on the routed engine of release 1.0, whose DEF is its start.
[files]
synth = "build/rsv_engine/synth.v"
def = "build/rsv_engine/grid_eco.def"
gds = "build/rsv_engine/grid_eco.gds"

[frozen]
start = "build/rsv_engine/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4", "V5"]
reason = "a metal-only change: supply straps on M7 and M8 with their vias from the slices' M6 pins to M9 are added; no cell, pin or signal wire changes"

# The ECO's own targets
[[goal]]
figure = "ir_drop_pct"
max = 1.8
