include = ["signoff/afton_agc.limits.toml", "signoff/afton_agc.common.toml", "eco/gain_freeze/frozen.toml"]
design = "build/gain_freeze/design.json"

# The top bench simulates all four chains as RTL, so every tool time-out is doubled.
patience = 2

[vars]
build = "build/gain_freeze"
chain = "build/afton_chain"

[files]
# Synthesis leaves a few registers unnamed, under other numbers than in the release, and the patch stage gives them
# their released names (rename.py), so that equivalence pairs every register.
synth = "$build/synth_named.v"
odb = "$build/final.odb"
gds = "$build/final.gds"


# FROZEN
# The [frozen] table against the released routed top is written from the patch stage's own list of swept cells
# (frozen.py), and the committed copy must equal the one that the run writes.
[[rebuilt]]
committed = "eco/gain_freeze/frozen.toml"
built = "build/gain_freeze/frozen.toml"

# ECO GOALS
# From the patch that cones.py writes before layout (146 cells and one flop), derived in eco/gain_freeze/README.rst.
[[goal]]
figure = "cells_added"
max = 222

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
