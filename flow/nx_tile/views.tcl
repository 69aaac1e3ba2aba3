# abstract of the routed tile for one corner
set platform $::env(PLATFORM_DIR)
set corner $::env(TILE_CORNER)
set views $::env(TILE_VIEWS)
file mkdir $views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach library $::env(TILE_LIBERTY) {
    read_liberty $library
}
read_db $::env(TILE_DB)

# parasitics of the routed wires
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set parasitics $views/nx_tile_$corner.spef
write_spef $parasitics
read_spef $parasitics

# The views read the function mode without drivers, and with scan_en free so
# that the scan ports keep their arcs.
set ::clock_tree_built 1
set nx_views 1
set nx_scan_en_free 1
read_sdc $::env(NX_ROOT)/constraints/nx_tile_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name nx_tile_$corner $views/nx_tile_$corner.lib
report_clock_latency -include_internal_latency > $views/latency_$corner.rpt

proc write_pin_order {path} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set margin [ord::microns_to_dbu 1.0]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [$box xCenter]
                set y [$box yCenter]
                if {$y >= [$die yMax] - $margin} {
                    set edge north; set position $x
                } elseif {$y <= [$die yMin] + $margin} {
                    set edge south; set position $x
                } elseif {$x >= [$die xMax] - $margin} {
                    set edge east; set position $y
                } elseif {$x <= [$die xMin] + $margin} {
                    set edge west; set position $y
                } else {
                    set edge inside; set position $x
                }
                lappend pins [list $edge $position [$bterm getName] [string tolower [$bterm getIoType]] \
                    [[$box getTechLayer] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            }
        }
    }
    set table [open $path w]
    puts $table "edge\tpin\tdirection\tlayer\tx_um\ty_um"
    foreach edge {north east south west inside} {
        foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
            lassign $pin edge position name direction layer x y
            puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $edge $name $direction $layer $x $y]
        }
    }
    close $table
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/nx_tile.lef
    write_pin_order $views/nx_tile_pins.tsv
}
