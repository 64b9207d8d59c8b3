include = "signoff/rfu_top.limits.toml"
design = "design.json"

# The top holds four slices and the evaluator: every tool reads about
# 160,000 cells flat, so each time-out is four times the default
patience = 4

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

# Hardened partitions by their views; the LEF and the Liberty models are
# those that the top was placed and routed on
[[macro]]
name = "rfu_slice"
lef = "build/rfu_slice/views/rfu_slice.lef"
gds = "build/rfu_slice/final.gds"
lib = { slow = "build/rfu_slice/views/rfu_slice_slow.lib", typical = "build/rfu_slice/views/rfu_slice_typical.lib", fast = "build/rfu_slice/views/rfu_slice_fast.lib" }

[[macro]]
name = "rfu_eval"
lef = "build/rfu_eval/views/rfu_eval.lef"
gds = "build/rfu_eval/final.gds"
lib = { slow = "build/rfu_eval/views/rfu_eval_slow.lib", typical = "build/rfu_eval/views/rfu_eval_typical.lib", fast = "build/rfu_eval/views/rfu_eval_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan outputs low"

# Scan ports: shift data crosses the south channel to the partitions' chains
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 55]
output_pct = [0, 60]

# In shift mode the functional ports keep the ring's share of the period
[[timing.port]]
name = ["in_*", "out_*", "tl_*", "ring_in_*", "ring_out_*", "ring_station*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
