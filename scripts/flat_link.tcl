set platform $::env(PLATFORM_DIR)
set tile_spef $::env(FLAT_TILE_SPEF)

foreach path [list $::env(FLAT_CLUSTER_NETLIST) $::env(FLAT_TILE_NETLIST) \
    $::env(FLAT_CLUSTER_SPEF) $tile_spef {*}$::env(FLAT_LIBERTY)] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# libraries of the corner
# The cells come first, so that they set the time unit in ps. The SRAM has one
# view for every corner.
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# The netlists are read as written. A net with two drivers fails the target.
set cluster_netlist $::env(FLAT_CLUSTER_NETLIST)
set cluster_spef $::env(FLAT_CLUSTER_SPEF)

# both levels, the tile linked into each of its copies
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $cluster_netlist
link_design -hier nx_cluster

set tiles [lsort [lmap cell [get_cells -filter "ref_name == nx_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
  error "expected 8 tile copies, found [llength $tiles]: $tiles"
}

# parasitics of the top, then of each tile copy
read_spef $cluster_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
