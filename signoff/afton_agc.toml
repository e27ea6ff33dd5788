include = ["signoff/afton_agc.limits.toml", "signoff/afton_agc.common.toml"]
design = "design.json"

# The top bench simulates all four chains as RTL, so every tool time-out is doubled.
patience = 2

[vars]
build = "build/afton_agc"
chain = "build/afton_chain"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"
