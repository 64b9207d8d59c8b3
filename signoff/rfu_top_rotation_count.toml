include = "signoff/rfu_top.limits.toml"
design = "eco/rotation_count/design.json"
patience = 4

[files]
synth = "build/eco/rotation_count/rfu_top/synth.v"
odb = "build/eco/rotation_count/rfu_top/final.odb"
gds = "build/eco/rotation_count/rfu_top/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
