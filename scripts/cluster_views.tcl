set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_FOLDER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(VIEW_TILE_LEF)
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(VIEW_TILE_LIB)
read_db $::env(VIEW_DB)

# parasitics of the routed wires
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/nx_cluster_$corner.spef
read_spef $views/nx_cluster_$corner.spef

# The model is written from the function mode without drivers, and with
# scan_en free so that the scan ports keep their arcs.
set ::clock_tree_built 1
set nx_scan_en_free 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name nx_cluster_$corner $views/nx_cluster_$corner.lib
report_clock_latency -include_internal_latency > $::env(VIEW_REPORTS)/latency_$corner.rpt

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
