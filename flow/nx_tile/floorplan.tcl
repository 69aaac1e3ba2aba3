source $::env(NX_ROOT)/flow/scan/swap.tcl
source $::env(NX_ROOT)/flow/nx_tile/regions.tcl

scan_swap scan_en
tile_regions
