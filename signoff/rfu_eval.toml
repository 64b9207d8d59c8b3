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
# 49% of the cycle and leave by 70% of it, which gives the 104 um block
# 180 ps and the top 10 ps less ahead of its west edge.
[[timing.port]]
name = ["through_*"]
input_pct = [0, 49]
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

# N's link word leaves without its area field, because N's slice holds the
# area it computed from the early union and writes it into the word. An
# area's sign bit is 0 by its format.
[[allow]]
what = "constant_output"
names = ["north_res_n_link[30]", "north_res_n_link[31]", "north_res_n_link[32]", "north_res_n_link[33]", "north_res_n_link[34]", "north_res_n_link[35]", "north_res_n_link[36]", "north_res_n_link[37]", "north_res_n_link[38]", "north_res_n_link[39]", "north_res_n_link[40]", "north_res_n_link[41]", "north_res_n_link[42]", "north_res_n_link[43]", "north_res_n_link[44]", "north_res_n_link[45]",
  "south_res_n_link[30]", "south_res_n_link[31]", "south_res_n_link[32]", "south_res_n_link[33]", "south_res_n_link[34]", "south_res_n_link[35]", "south_res_n_link[36]", "south_res_n_link[37]", "south_res_n_link[38]", "south_res_n_link[39]", "south_res_n_link[40]", "south_res_n_link[41]", "south_res_n_link[42]", "south_res_n_link[43]", "south_res_n_link[44]", "south_res_n_link[45]",
  "north_res_y_link[45]", "south_res_y_link[45]"]
reason = "N's area is held and written by N's slice; the sign bit of an area is 0 by its format"

# The operand sets are loaded by slot_arrive, which the top's sequencer
# decodes in its read-lane flops, and the parents come with the issue's own
# link word. The lanes keep their valid, tag and full link word on the
# ports, as the top forms them.
[[allow]]
what = "unread_input"
names = ["issue_link[30]", "issue_link[31]", "issue_link[32]", "issue_link[33]", "issue_link[34]", "issue_link[35]", "issue_link[36]", "issue_link[37]", "issue_link[38]", "issue_link[39]", "issue_link[40]", "issue_link[41]", "issue_link[42]", "issue_link[43]", "issue_link[44]", "issue_link[45]",
  "lane_valid[0]", "lane_valid[1]", "lane_valid[2]", "lane_valid[3]",
  "lane_tag[0]", "lane_tag[1]", "lane_tag[2]", "lane_tag[3]", "lane_tag[4]", "lane_tag[5]", "lane_tag[6]", "lane_tag[7]", "lane_tag[8]", "lane_tag[9]", "lane_tag[10]", "lane_tag[11]", "lane_tag[12]", "lane_tag[13]", "lane_tag[14]", "lane_tag[15]", "lane_tag[16]", "lane_tag[17]", "lane_tag[18]", "lane_tag[19]",
  "lane_link[0]", "lane_link[1]", "lane_link[2]", "lane_link[3]", "lane_link[4]", "lane_link[5]", "lane_link[6]", "lane_link[7]", "lane_link[8]", "lane_link[9]", "lane_link[46]", "lane_link[47]", "lane_link[48]", "lane_link[49]", "lane_link[50]", "lane_link[51]", "lane_link[52]", "lane_link[53]", "lane_link[54]", "lane_link[55]", "lane_link[92]", "lane_link[93]", "lane_link[94]", "lane_link[95]", "lane_link[96]", "lane_link[97]", "lane_link[98]", "lane_link[99]", "lane_link[100]", "lane_link[101]", "lane_link[138]", "lane_link[139]", "lane_link[140]", "lane_link[141]", "lane_link[142]", "lane_link[143]", "lane_link[144]", "lane_link[145]", "lane_link[146]", "lane_link[147]"]
reason = "operand slots load on slot_arrive; parents come with the issue's link word; N's area is not needed"

# The top-level bench builds the whole unit, slices and SRAMs included
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
