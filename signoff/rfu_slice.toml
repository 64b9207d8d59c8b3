include = "signoff/rfu_slice.limits.toml"
design = "designs/rfu_slice.json"

[files]
synth = "build/rfu_slice/synth.v"
odb = "build/rfu_slice/final.odb"
gds = "build/rfu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rfu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rfu_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan outputs low"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
