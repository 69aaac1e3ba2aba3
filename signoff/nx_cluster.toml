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

[[mode]]
name = "func"
sdc = ["constraints/nx_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nx_cluster_shift.sdc"]
