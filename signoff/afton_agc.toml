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

# HAND-OFF VIEWS
# The text views that the chip team integrates are committed in views/ (make views) and must equal the ones that
# make handoff has just built from this layout.

[[rebuilt]]
committed = "views/lef/afton_agc.lef"
built = "build/handoff/lef/afton_agc.lef"

[[rebuilt]]
committed = "views/pins/afton_agc.pins"
built = "build/handoff/pins/afton_agc.pins"

[[rebuilt]]
committed = "views/sdc/afton_agc.*.sdc"
built = "build/handoff/sdc/afton_agc.*.sdc"

[[rebuilt]]
committed = "views/lib/afton_agc_*.lib"
built = "build/handoff/lib/afton_agc_*.lib"

[[rebuilt]]
committed = "views/trunk/*"
built = "build/handoff/trunk/*"
