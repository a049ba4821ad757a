# Ludlow-DST chip: implementation settings
include = ["signoff/ludlow.limits.toml", "signoff/ludlow_chip.toml"]
design = "designs/ludlow.json"

[files]
synth = "build/ludlow/synth.v"
odb = "build/ludlow/6_eco.odb"
gds = "build/ludlow/6_eco.gds"
