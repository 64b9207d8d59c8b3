include = "signoff/rfu_top.limits.toml"
design = "design.json"

[files]
synth = "build/rfu_top/synth.v"
odb = "build/rfu_top/final.odb"
gds = "build/rfu_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rfu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rfu_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan outputs low"
