include = "signoff/nx_tile.limits.toml"
design = "designs/nx_tile.json"

[files]
synth = "build/nx_tile/synth/nx_tile.v"
def = "build/nx_tile/final/nx_tile.def"
gds = "build/nx_tile/final/nx_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/nx_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nx_tile_shift.sdc"]
