read_db $::env(CHECK_DB)
write_verilog -remove_cells {TAPCELL* FILLER* FILLERxp* DECAP*} $::env(CHECK_NETLIST)
