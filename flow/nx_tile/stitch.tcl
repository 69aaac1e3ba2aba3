source $::env(NX_ROOT)/flow/scan/stitch.tcl

# first placement for the stitch
# Every pin is fixed, so the stock step placed nothing, and the chains need
# locations.
global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set core_chains {}
set core_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend core_chains "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set rows [scan_stitch clk rst_n $core_chains $core_outputs]
lappend rows {*}[scan_stitch ring_clk ring_rst_n {scan_ring_in} {scan_ring_out}]
scan_check_stitched
scan_write_chains $::env(REPORTS_DIR)/scan_chains.tsv $rows

# the scan port drivers join the supply nets
global_connect
