# placed netlist for the equivalence check, without the scan outputs, which
# the reference leaves out as well
read_db $::env(TILE_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]] || [$bterm getName] eq "scan_ring_out"} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(TILE_NETLIST)
