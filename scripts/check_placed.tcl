# legal placement, macros and supply connections of a placed database
# CHECK_DB, CHECK_REPORT

set failures 0

proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# legal placement
set status [catch {check_placement -verbose -report_file_name $::env(CHECK_REPORT)} message]
result [expr {$status == 0}] placement "check_placement: [expr {$status == 0 ? {legal} : $message}]"

# unplaced cells
set unplaced {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
}
result [expr {[llength $unplaced] == 0}] placed "[llength $unplaced] unplaced instances [lrange $unplaced 0 3]"

# macros inside the core, on the grid, apart
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend bad "[$inst getName] off the grid"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] [$inst getName]] <= 0} {
            continue
        }
        set a $box
        set b [$other getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend bad "[$inst getName] overlaps [$other getName]"
        }
    }
}
result [expr {[llength $bad] == 0}] macros "[llength $macros] macros, [llength $bad] faults [lrange $bad 0 3]"

# supply pins on supply nets
set open {}
set checked 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr checked
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {$checked > 0 && [llength $open] == 0}] supply "$checked supply pins, [llength $open] not on a supply net [lrange $open 0 3]"

if {$failures > 0} {
    puts "PLACED CHECK FAIL: $failures"
    exit 1
}
puts "PLACED CHECK PASS"
