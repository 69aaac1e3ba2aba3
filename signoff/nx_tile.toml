include = "signoff/nx_tile.limits.toml"
design = "designs/nx_tile.json"

[files]
synth = "build/nx_tile/synth/nx_tile.v"
def = "build/nx_tile/final/nx_tile.def"
gds = "build/nx_tile/final/nx_tile.gds"

# scan is stitched in the layout; the RTL ties its outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after the first global placement"

# crossings of the snapshot handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_recv.ack", "u_ring_node.u_send.req"]
reason = "request and acknowledge levels of the four-phase handshake, two stages each"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_ring_node.u_core_reset_sync.meta"]
reason = "core reset state, under which a ring reset may lower the snapshot request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_recv.ack_refused", "u_ring_node.u_recv.ack_data"]
to = ["u_ring_node.holding", "u_ring_node.refused"]
reason = "response held in the core domain while the acknowledge is high; captured when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_send.req_data"]
to = ["u_decode.instr_error", "u_switch.g_link[*].errors"]
reason = "clear bit held in the ring domain until the acknowledge falls; used only on the start that the synchronized request gives"

[[mode]]
name = "func"
sdc = ["constraints/nx_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nx_tile_shift.sdc"]

# tile port budgets, from the hop between tiles; a link input's minimum
# delay comes from the tile's own fastest link output (NX cluster
# specification, Budgets)
[[timing.port]]
name = ["link_*"]
modes = ["func", "shift"]
input_pct = [3.75, 75]
output_pct = [0, 75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["sched_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# power over the workload's stepping cycles 354 to 20357; each bound lies
# 0.236 ns before a rising edge of clk, in its low phase, so the window holds
# whole cycles. +trace prints each cycle's step for make activity-tile-window
# and leaves the activity as it is
[power]
workload = "+test=workload +seed=12 +cycles=20000 +trace"
from_ns = 334.059
to_ns = 19197.831
