include = "signoff/rfu_top.limits.toml"
design = "eco/hysteresis/design.json"
patience = 4

[files]
synth = "build/eco/hysteresis/rfu_top/synth.v"
odb = "build/eco/hysteresis/rfu_top/final.odb"
gds = "build/eco/hysteresis/rfu_top/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
