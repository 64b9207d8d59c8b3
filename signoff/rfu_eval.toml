include = "signoff/rfu_eval.limits.toml"
design = "designs/rfu_eval.json"

[files]
synth = "build/rfu_eval/synth.v"
odb = "build/rfu_eval/final.odb"
gds = "build/rfu_eval/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rfu_eval.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rfu_eval.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan outputs low"

# Port budgets across a 12 um channel (derivation in the evaluator's
# constraints). The crossings for the top have no flop here: they enter by
# half the cycle and leave by 70% of it.
[[timing.port]]
name = ["through_*"]
input_pct = [0, 50]
output_pct = [0, 30]

# Data inputs come from flops of the top and arrive no earlier than 25 ps
# (reason in the constraints).
[[timing.port]]
name = ["issue_valid", "issue_set*", "issue_ctx*", "issue_index*", "issue_link*", "lane_valid*", "lane_tag*", "lane_box*", "lane_link*", "lane_last*", "slot_arrive*"]
input_pct = [2.5, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_pct = [0, 55]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The clock gates take scan_en as their test enable, so nothing inside the
# partition reads test_mode. The port stays, so that every partition keeps
# the top's test interface and its pin order.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "clock gates use scan_en; test_mode is kept on the port list for the top's test interface"
