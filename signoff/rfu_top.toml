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

# The input record's area is not read: every area that the unit writes is
# computed by its own area units from the record's box
[[allow]]
what = "unread_input"
names = ["in_area[0]", "in_area[1]", "in_area[2]", "in_area[3]", "in_area[4]", "in_area[5]", "in_area[6]", "in_area[7]", "in_area[8]", "in_area[9]", "in_area[10]", "in_area[11]", "in_area[12]", "in_area[13]", "in_area[14]", "in_area[15]"]
reason = "the unit computes every area from the box; the record's own area field is ignored"

# Crossings between clk and ring_clk, all in the ring station
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.command_req", "u_ring.command_ack", "u_ring.status_req", "u_ring.status_ack", "u_ring.config_ring"]
reason = "four-phase handshakes of the CONTROL and status transfers, two-flop synchronizers on each side; the CONFIG bit, a single level that changes only on a ring write, through a two-flop synchronizer into clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta", "u_reset_sync.stable", "west_reset_sync.stable", "east_reset_sync.stable"]
modes = ["func"]
reason = "main reset, asserted asynchronously and released through the clk synchronizer; the port gates take the synchronized copy"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.ring_reset_sync.meta", "u_ring.ring_reset_sync.stable"]
modes = ["func"]
reason = "ring reset, asserted asynchronously and released through the ring_clk synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst", "u_ring.ring_reset_sync.stable"]
modes = ["func"]
reason = "each domain's reset state is copied into the other through a two-flop synchronizer without reset, so that a reset of one domain alone clears both halves of each handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold", "u_ring.cycles_hold"]
to = ["u_ring.status_ring", "u_ring.cycles_ring"]
reason = "status words held in clk from the load until the ring side's acknowledge; the ring side loads them only when the synchronized status_req rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command_bit"]
to = ["u_ring.abort_pulse"]
reason = "CONTROL payload held in ring_clk while command_req is high; the main side applies it only when the synchronized command_req rises"
