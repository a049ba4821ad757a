# Ludlow-DST chip, release 1.2: release 1.1 with ECO 1
include = ["signoff/ludlow.limits.toml", "signoff/ludlow_chip.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/6_eco.odb"
gds = "build/eco1/6_eco.gds"

# The release 1.1 chip is the start. The ECO takes fill out before the new
# cells are legalized and places it again after routing, so fill changes in
# the new cells' rows; the placement item leaves fill cells out, so no
# exception is listed.
[frozen]
start = "build/ludlow/6_eco.odb"
keep = ["ports", "pins", "outline", "placement"]

# The ECO's own goals, from its plan (runs/ludlow/eco1.rst)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 500
