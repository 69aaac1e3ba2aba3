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

# the kit's placeholder energy tables removed, so that the SRAM counts only
# its 3 mW of [power] in all
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
lib = { slow = "build/sram/fakeram_256x128.lib", typical = "build/sram/fakeram_256x128.lib", fast = "build/sram/fakeram_256x128.lib" }

# bumps at (25 + 50i, 25 + 50j) um, VDD where i + j is even, each fed at
# three points along every M9 strap of its net under the 16 um pad
[power]
# power in the locked bench's run window of the workload, the peak
# workload, where every tile steps in every cycle
from_ns = "run_start_ns"
to_ns = "run_end_ns"
sources.VDD = [
  ["M9", 18.0, 18.0], ["M9", 18.0, 25.0], ["M9", 18.0, 32.0], ["M9", 23.6, 18.0],
  ["M9", 23.6, 25.0], ["M9", 23.6, 32.0], ["M9", 29.2, 18.0], ["M9", 29.2, 25.0],
  ["M9", 29.2, 32.0], ["M9", 118.0, 18.0], ["M9", 118.0, 25.0], ["M9", 118.0, 32.0],
  ["M9", 123.6, 18.0], ["M9", 123.6, 25.0], ["M9", 123.6, 32.0], ["M9", 129.2, 18.0],
  ["M9", 129.2, 25.0], ["M9", 129.2, 32.0], ["M9", 218.0, 18.0], ["M9", 218.0, 25.0],
  ["M9", 218.0, 32.0], ["M9", 223.6, 18.0], ["M9", 223.6, 25.0], ["M9", 223.6, 32.0],
  ["M9", 229.2, 18.0], ["M9", 229.2, 25.0], ["M9", 229.2, 32.0], ["M9", 318.0, 18.0],
  ["M9", 318.0, 25.0], ["M9", 318.0, 32.0], ["M9", 323.6, 18.0], ["M9", 323.6, 25.0],
  ["M9", 323.6, 32.0], ["M9", 329.2, 18.0], ["M9", 329.2, 25.0], ["M9", 329.2, 32.0],
  ["M9", 68.0, 68.0], ["M9", 68.0, 75.0], ["M9", 68.0, 82.0], ["M9", 73.6, 68.0],
  ["M9", 73.6, 75.0], ["M9", 73.6, 82.0], ["M9", 79.2, 68.0], ["M9", 79.2, 75.0],
  ["M9", 79.2, 82.0], ["M9", 168.0, 68.0], ["M9", 168.0, 75.0], ["M9", 168.0, 82.0],
  ["M9", 173.6, 68.0], ["M9", 173.6, 75.0], ["M9", 173.6, 82.0], ["M9", 179.2, 68.0],
  ["M9", 179.2, 75.0], ["M9", 179.2, 82.0], ["M9", 268.0, 68.0], ["M9", 268.0, 75.0],
  ["M9", 268.0, 82.0], ["M9", 273.6, 68.0], ["M9", 273.6, 75.0], ["M9", 273.6, 82.0],
  ["M9", 279.2, 68.0], ["M9", 279.2, 75.0], ["M9", 279.2, 82.0], ["M9", 368.0, 68.0],
  ["M9", 368.0, 75.0], ["M9", 368.0, 82.0], ["M9", 373.6, 68.0], ["M9", 373.6, 75.0],
  ["M9", 373.6, 82.0], ["M9", 379.2, 68.0], ["M9", 379.2, 75.0], ["M9", 379.2, 82.0],
  ["M9", 18.0, 118.0], ["M9", 18.0, 125.0], ["M9", 18.0, 132.0], ["M9", 23.6, 118.0],
  ["M9", 23.6, 125.0], ["M9", 23.6, 132.0], ["M9", 29.2, 118.0], ["M9", 29.2, 125.0],
  ["M9", 29.2, 132.0], ["M9", 118.0, 118.0], ["M9", 118.0, 125.0], ["M9", 118.0, 132.0],
  ["M9", 123.6, 118.0], ["M9", 123.6, 125.0], ["M9", 123.6, 132.0], ["M9", 129.2, 118.0],
  ["M9", 129.2, 125.0], ["M9", 129.2, 132.0], ["M9", 218.0, 118.0], ["M9", 218.0, 125.0],
  ["M9", 218.0, 132.0], ["M9", 223.6, 118.0], ["M9", 223.6, 125.0], ["M9", 223.6, 132.0],
  ["M9", 229.2, 118.0], ["M9", 229.2, 125.0], ["M9", 229.2, 132.0], ["M9", 318.0, 118.0],
  ["M9", 318.0, 125.0], ["M9", 318.0, 132.0], ["M9", 323.6, 118.0], ["M9", 323.6, 125.0],
  ["M9", 323.6, 132.0], ["M9", 329.2, 118.0], ["M9", 329.2, 125.0], ["M9", 329.2, 132.0],
  ["M9", 68.0, 168.0], ["M9", 68.0, 175.0], ["M9", 68.0, 182.0], ["M9", 73.6, 168.0],
  ["M9", 73.6, 175.0], ["M9", 73.6, 182.0], ["M9", 79.2, 168.0], ["M9", 79.2, 175.0],
  ["M9", 79.2, 182.0], ["M9", 168.0, 168.0], ["M9", 168.0, 175.0], ["M9", 168.0, 182.0],
  ["M9", 173.6, 168.0], ["M9", 173.6, 175.0], ["M9", 173.6, 182.0], ["M9", 179.2, 168.0],
  ["M9", 179.2, 175.0], ["M9", 179.2, 182.0], ["M9", 268.0, 168.0], ["M9", 268.0, 175.0],
  ["M9", 268.0, 182.0], ["M9", 273.6, 168.0], ["M9", 273.6, 175.0], ["M9", 273.6, 182.0],
  ["M9", 279.2, 168.0], ["M9", 279.2, 175.0], ["M9", 279.2, 182.0], ["M9", 368.0, 168.0],
  ["M9", 368.0, 175.0], ["M9", 368.0, 182.0], ["M9", 373.6, 168.0], ["M9", 373.6, 175.0],
  ["M9", 373.6, 182.0], ["M9", 379.2, 168.0], ["M9", 379.2, 175.0], ["M9", 379.2, 182.0],
]
sources.VSS = [
  ["M9", 70.8, 18.0], ["M9", 70.8, 25.0], ["M9", 70.8, 32.0], ["M9", 76.4, 18.0],
  ["M9", 76.4, 25.0], ["M9", 76.4, 32.0], ["M9", 82.0, 18.0], ["M9", 82.0, 25.0],
  ["M9", 82.0, 32.0], ["M9", 170.8, 18.0], ["M9", 170.8, 25.0], ["M9", 170.8, 32.0],
  ["M9", 176.4, 18.0], ["M9", 176.4, 25.0], ["M9", 176.4, 32.0], ["M9", 182.0, 18.0],
  ["M9", 182.0, 25.0], ["M9", 182.0, 32.0], ["M9", 270.8, 18.0], ["M9", 270.8, 25.0],
  ["M9", 270.8, 32.0], ["M9", 276.4, 18.0], ["M9", 276.4, 25.0], ["M9", 276.4, 32.0],
  ["M9", 282.0, 18.0], ["M9", 282.0, 25.0], ["M9", 282.0, 32.0], ["M9", 370.8, 18.0],
  ["M9", 370.8, 25.0], ["M9", 370.8, 32.0], ["M9", 376.4, 18.0], ["M9", 376.4, 25.0],
  ["M9", 376.4, 32.0], ["M9", 382.0, 18.0], ["M9", 382.0, 25.0], ["M9", 382.0, 32.0],
  ["M9", 20.8, 68.0], ["M9", 20.8, 75.0], ["M9", 20.8, 82.0], ["M9", 26.4, 68.0],
  ["M9", 26.4, 75.0], ["M9", 26.4, 82.0], ["M9", 32.0, 68.0], ["M9", 32.0, 75.0],
  ["M9", 32.0, 82.0], ["M9", 120.8, 68.0], ["M9", 120.8, 75.0], ["M9", 120.8, 82.0],
  ["M9", 126.4, 68.0], ["M9", 126.4, 75.0], ["M9", 126.4, 82.0], ["M9", 132.0, 68.0],
  ["M9", 132.0, 75.0], ["M9", 132.0, 82.0], ["M9", 220.8, 68.0], ["M9", 220.8, 75.0],
  ["M9", 220.8, 82.0], ["M9", 226.4, 68.0], ["M9", 226.4, 75.0], ["M9", 226.4, 82.0],
  ["M9", 232.0, 68.0], ["M9", 232.0, 75.0], ["M9", 232.0, 82.0], ["M9", 320.8, 68.0],
  ["M9", 320.8, 75.0], ["M9", 320.8, 82.0], ["M9", 326.4, 68.0], ["M9", 326.4, 75.0],
  ["M9", 326.4, 82.0], ["M9", 332.0, 68.0], ["M9", 332.0, 75.0], ["M9", 332.0, 82.0],
  ["M9", 70.8, 118.0], ["M9", 70.8, 125.0], ["M9", 70.8, 132.0], ["M9", 76.4, 118.0],
  ["M9", 76.4, 125.0], ["M9", 76.4, 132.0], ["M9", 82.0, 118.0], ["M9", 82.0, 125.0],
  ["M9", 82.0, 132.0], ["M9", 170.8, 118.0], ["M9", 170.8, 125.0], ["M9", 170.8, 132.0],
  ["M9", 176.4, 118.0], ["M9", 176.4, 125.0], ["M9", 176.4, 132.0], ["M9", 182.0, 118.0],
  ["M9", 182.0, 125.0], ["M9", 182.0, 132.0], ["M9", 270.8, 118.0], ["M9", 270.8, 125.0],
  ["M9", 270.8, 132.0], ["M9", 276.4, 118.0], ["M9", 276.4, 125.0], ["M9", 276.4, 132.0],
  ["M9", 282.0, 118.0], ["M9", 282.0, 125.0], ["M9", 282.0, 132.0], ["M9", 370.8, 118.0],
  ["M9", 370.8, 125.0], ["M9", 370.8, 132.0], ["M9", 376.4, 118.0], ["M9", 376.4, 125.0],
  ["M9", 376.4, 132.0], ["M9", 382.0, 118.0], ["M9", 382.0, 125.0], ["M9", 382.0, 132.0],
  ["M9", 20.8, 168.0], ["M9", 20.8, 175.0], ["M9", 20.8, 182.0], ["M9", 26.4, 168.0],
  ["M9", 26.4, 175.0], ["M9", 26.4, 182.0], ["M9", 32.0, 168.0], ["M9", 32.0, 175.0],
  ["M9", 32.0, 182.0], ["M9", 120.8, 168.0], ["M9", 120.8, 175.0], ["M9", 120.8, 182.0],
  ["M9", 126.4, 168.0], ["M9", 126.4, 175.0], ["M9", 126.4, 182.0], ["M9", 132.0, 168.0],
  ["M9", 132.0, 175.0], ["M9", 132.0, 182.0], ["M9", 220.8, 168.0], ["M9", 220.8, 175.0],
  ["M9", 220.8, 182.0], ["M9", 226.4, 168.0], ["M9", 226.4, 175.0], ["M9", 226.4, 182.0],
  ["M9", 232.0, 168.0], ["M9", 232.0, 175.0], ["M9", 232.0, 182.0], ["M9", 320.8, 168.0],
  ["M9", 320.8, 175.0], ["M9", 320.8, 182.0], ["M9", 326.4, 168.0], ["M9", 326.4, 175.0],
  ["M9", 326.4, 182.0], ["M9", 332.0, 168.0], ["M9", 332.0, 175.0], ["M9", 332.0, 182.0],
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
