include = "signoff/nx_cluster.limits.toml"
design = "designs/nx_cluster.json"

[files]
synth = "build/nx_cluster/synth/nx_cluster.v"
def = "build/nx_cluster/final/nx_cluster.def"
gds = "build/nx_cluster/final/nx_cluster.gds"

[[macro]]
name = "nx_tile"
lef = "build/nx_tile/views/nx_tile.lef"
gds = "build/nx_tile/final/nx_tile.gds"
lib = { slow = "build/nx_tile/views/nx_tile_slow.lib", typical = "build/nx_tile/views/nx_tile_typical.lib", fast = "build/nx_tile/views/nx_tile_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# bumps at (25 + 50i, 25 + 50j) um, VDD where i + j is even, each on its
# net's M9 strap across the 16 um pad
[power]
sources.VDD = [
  ["M9", 22.2, 18.0], ["M9", 22.2, 25.0], ["M9", 22.2, 32.0], ["M9", 22.2, 118.0],
  ["M9", 22.2, 125.0], ["M9", 22.2, 132.0], ["M9", 72.2, 68.0], ["M9", 72.2, 75.0],
  ["M9", 72.2, 82.0], ["M9", 72.2, 168.0], ["M9", 72.2, 175.0], ["M9", 72.2, 182.0],
  ["M9", 122.2, 18.0], ["M9", 122.2, 25.0], ["M9", 122.2, 32.0], ["M9", 122.2, 118.0],
  ["M9", 122.2, 125.0], ["M9", 122.2, 132.0], ["M9", 172.2, 68.0], ["M9", 172.2, 75.0],
  ["M9", 172.2, 82.0], ["M9", 172.2, 168.0], ["M9", 172.2, 175.0], ["M9", 172.2, 182.0],
  ["M9", 222.2, 18.0], ["M9", 222.2, 25.0], ["M9", 222.2, 32.0], ["M9", 222.2, 118.0],
  ["M9", 222.2, 125.0], ["M9", 222.2, 132.0], ["M9", 272.2, 68.0], ["M9", 272.2, 75.0],
  ["M9", 272.2, 82.0], ["M9", 272.2, 168.0], ["M9", 272.2, 175.0], ["M9", 272.2, 182.0],
  ["M9", 322.2, 18.0], ["M9", 322.2, 25.0], ["M9", 322.2, 32.0], ["M9", 322.2, 118.0],
  ["M9", 322.2, 125.0], ["M9", 322.2, 132.0], ["M9", 372.2, 68.0], ["M9", 372.2, 75.0],
  ["M9", 372.2, 82.0], ["M9", 372.2, 168.0], ["M9", 372.2, 175.0], ["M9", 372.2, 182.0],
]
sources.VSS = [
  ["M9", 26.2, 68.0], ["M9", 26.2, 75.0], ["M9", 26.2, 82.0], ["M9", 26.2, 168.0],
  ["M9", 26.2, 175.0], ["M9", 26.2, 182.0], ["M9", 76.2, 18.0], ["M9", 76.2, 25.0],
  ["M9", 76.2, 32.0], ["M9", 76.2, 118.0], ["M9", 76.2, 125.0], ["M9", 76.2, 132.0],
  ["M9", 126.2, 68.0], ["M9", 126.2, 75.0], ["M9", 126.2, 82.0], ["M9", 126.2, 168.0],
  ["M9", 126.2, 175.0], ["M9", 126.2, 182.0], ["M9", 176.2, 18.0], ["M9", 176.2, 25.0],
  ["M9", 176.2, 32.0], ["M9", 176.2, 118.0], ["M9", 176.2, 125.0], ["M9", 176.2, 132.0],
  ["M9", 226.2, 68.0], ["M9", 226.2, 75.0], ["M9", 226.2, 82.0], ["M9", 226.2, 168.0],
  ["M9", 226.2, 175.0], ["M9", 226.2, 182.0], ["M9", 276.2, 18.0], ["M9", 276.2, 25.0],
  ["M9", 276.2, 32.0], ["M9", 276.2, 118.0], ["M9", 276.2, 125.0], ["M9", 276.2, 132.0],
  ["M9", 326.2, 68.0], ["M9", 326.2, 75.0], ["M9", 326.2, 82.0], ["M9", 326.2, 168.0],
  ["M9", 326.2, 175.0], ["M9", 326.2, 182.0], ["M9", 376.2, 18.0], ["M9", 376.2, 25.0],
  ["M9", 376.2, 32.0], ["M9", 376.2, 118.0], ["M9", 376.2, 125.0], ["M9", 376.2, 132.0],
]

# scan is stitched in the layout; the RTL joins the tile chains only
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "top flops are swapped to scan flops after the floorplan and stitched into the chains after the first global placement"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.meta"]
reason = "outside reset, synchronized on both edges by two stages"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.meta"]
reason = "outside reset, synchronized on both edges by two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.reset_n"]
to = ["u_ring_ctrl.u_core_reset_sync.meta"]
reason = "core reset state shown in the ring controller's status"

# ring controller handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_ctrl.u_cross_recv.ack", "u_ring_ctrl.u_cross_send.req"]
reason = "request and acknowledge levels of the four-phase handshake, two stages each"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ctrl.u_cross_recv.ack_refused", "u_ring_ctrl.u_cross_recv.ack_data"]
reason = "response held in the core domain while the acknowledge is high; captured when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ctrl.u_cross_send.req_data"]
reason = "request held in the ring domain until the acknowledge falls; the core reads it only after the synchronized request starts it"

[[mode]]
name = "func"
sdc = ["constraints/nx_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nx_cluster_shift.sdc"]
