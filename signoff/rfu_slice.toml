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

# The clock gates take scan_en as their test enable, so nothing inside the
# partition reads test_mode. The port stays, so that every partition keeps
# the top's test interface and its pin order.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "clock gates use scan_en; test_mode is kept on the port list for the top's test interface"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Port budgets across a 12 um channel: a top flop launches, the slice
# captures (derivation in the slice's constraints). Read data comes straight
# from the SRAM outputs and so leaves later in the cycle.
[[timing.port]]
name = ["rd_data_*"]
output_pct = [0, 45]

# Data inputs come from flops of the top and arrive no earlier than 25 ps
# (reason in the constraints).
[[timing.port]]
name = ["wr_valid", "wr_kind*", "wr_addr*", "wr_ctx*", "wr_box*", "wr_link*", "inc_valid*", "inc_addr*", "offer_take", "rd_valid_in", "rd_addr*", "rd_box", "rd_link", "rd_tag_in*", "rec_take"]
input_pct = [2.5, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_pct = [0, 55]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
