# abstract of the placed tile for one corner
set platform $::env(PLATFORM_DIR)
set corner $::env(TILE_CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach library $::env(TILE_LIBERTY) {
    read_liberty $library
}
read_db $::env(TILE_DB)

# The views read the function mode without drivers, and with scan_en free so
# that the scan ports keep their arcs.
set nx_views 1
set nx_scan_en_free 1
read_sdc $::env(NX_ROOT)/constraints/nx_tile_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(TILE_VIEWS)
write_timing_model -library_name nx_tile_$corner $::env(TILE_VIEWS)/nx_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/nx_tile.lef
}
