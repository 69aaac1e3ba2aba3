set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# slow corner, three thresholds
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
    foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                   OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                   SEQ_${vt}VT_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# cells
# The stock list minus SDF* and ICG*, which the scan swap and the RTL's clock
# gates need, plus the x4 flops with a Q output, which have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
set nx_scan_en_free 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
