# first placement for the stitch
# Every pin is fixed, so the stock step placed nothing, and the chains need locations.
global_placement -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# pins again, now next to the placed logic
source [file join $::env(NX_ROOT) flow nx_cluster pins.tcl]

# scan chains by location
source [file join $::env(NX_ROOT) flow nx_cluster scan.tcl]

# the scan port drivers join the supply nets
global_connect
