include = ["signoff/rsv_engine.limits.toml", "signoff/rsv_engine.checks.toml"]

[files]
synth = "build/rsv_engine/synth.v"
def = "build/rsv_engine/final.def"
gds = "build/rsv_engine/final.gds"
