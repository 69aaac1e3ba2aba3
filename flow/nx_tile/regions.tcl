# The regions are inclusive, so other cells and the repair buffers may still
# use their rows, and global placement cannot run out of room outside them.

proc tile_region {name box patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        utl::error FLW 921 "region $name: no instance matches $patterns"
    }
    utl::info FLW 922 "region $name: $members instances in {$box}"
}

proc tile_regions {} {
    set core [[ord::get_db_block] getCoreArea]
    lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }] x0 y0 x1 y1
    set side [expr {$x1 - $x0}]
    set depth $::env(TILE_EDGE_DEPTH)
    set low [expr {$x0 + 0.25 * $side}]
    set high [expr {$x0 + 0.75 * $side}]

    tile_region north_links [list $low [expr {$y1 - $depth}] $high $y1] \
        {u_switch.g_link?0?.input_reg* u_switch.g_link?0?.output_reg* u_switch.g_link?0?.u_*_gate.*}
    tile_region south_links [list $low $y0 $high [expr {$y0 + $depth}]] \
        {u_switch.g_link?1?.input_reg* u_switch.g_link?1?.output_reg* u_switch.g_link?1?.u_*_gate.*}
    tile_region east_links [list [expr {$x1 - $depth}] $low $x1 $high] \
        {u_switch.g_link?2?.input_reg* u_switch.g_link?2?.output_reg* u_switch.g_link?2?.u_*_gate.*}
    tile_region west_edge [list $x0 [expr {$y0 + $depth}] [expr {$x0 + $depth}] [expr {$y1 - $depth}]] \
        {u_switch.g_link?3?.input_reg* u_switch.g_link?3?.output_reg* u_switch.g_link?3?.u_*_gate.*
         u_decode.sched_* u_decode.u_sched_gate.*}

    set centre [expr {$::env(TILE_CENTRE_SHARE) * $side}]
    set margin [expr {($side - $centre) / 2}]
    tile_region centre [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y1 - $margin}]] \
        {u_regfile.g_entry*}
}
