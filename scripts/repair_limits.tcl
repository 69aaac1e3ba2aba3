set mode $::env(LIMITS_MODE)
set results $::env(LIMITS_RESULTS)
set out $::env(LIMITS_OUT)
set stage [file rootname [file tail $::env(LIMITS_LOG)]]
if {$mode ni {start end}} {
    puts stderr "repair limits: LIMITS_MODE is $mode, not start or end"
    exit 1
}

proc fail {message} {
    puts stderr "repair limits: $message"
    exit 1
}

proc plain {name} {
    string map {\\ {}} $name
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINVDC)} [[$inst getMaster] getName]
}

proc signal_term {inst output} {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        if {$output ? [$term isOutputSignal] : [$term isInputSignal]} { return $term }
    }
    return NULL
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { return [list port $bterm] }
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [list pin $term] }
    }
    return {none NULL}
}

proc token_of {kind object} {
    if {$kind eq "port"} { return "port:[$object getName]" }
    if {$kind eq "pin"} { return "pin:[[$object getInst] getName]/[[$object getMTerm] getName]" }
    return "none:"
}

proc write_file {path lines} {
    set handle [open $path.tmp w]
    puts $handle [join $lines \n]
    close $handle
    file rename -force $path.tmp $path
}

proc number {value} {
    if {$value eq "" || ![string is double -strict $value]} { return "" }
    format %.1f $value
}

# the stage's own load, from its log
if {![file exists $::env(LIMITS_LOG)]} { fail "no stage log $::env(LIMITS_LOG)" }
set handle [open $::env(LIMITS_LOG)]
set log_lines [split [read $handle] \n]
close $handle
set corners {}
set libraries {}
set database ""
set sdc ""
set rc ""
set hooks {}
set route ""
set scanning 0
foreach line $log_lines {
    if {$scanning} {
        if {[regexp {^source (\S+)$} $line -> path]} {
            lappend hooks $path
        } elseif {[regexp {^global_route (.*)$} $line -> route]} {
            set scanning 0
        } elseif {[regexp {^(estimate_parasitics|repair_|clock_tree_synthesis|global_placement|detailed_)} $line]} {
            set scanning 0
        }
        continue
    }
    if {[regexp {^read_liberty -corner (\S+) (\S+)$} $line -> corner library]} {
        if {$corner ni $corners} { lappend corners $corner }
        lappend libraries $corner $library
    } elseif {$database eq "" && [regexp {^read_db (\S+)$} $line -> path]} {
        set database [file join $results [file tail $path]]
    } elseif {$sdc eq "" && [regexp {^read_sdc (\S+)$} $line -> path]} {
        set sdc [file join $results [file tail $path]]
    } elseif {$rc eq "" && [regexp {^source (\S+/setRC\.tcl)$} $line -> path]} {
        set rc $path
        set scanning 1
    }
}
if {![llength $libraries]} { fail "$::env(LIMITS_LOG) reads no Liberty by corner" }
foreach {what path} [list database $database constraints $sdc "wire RC settings" $rc] {
    if {$path eq ""} { fail "$::env(LIMITS_LOG) names no $what" }
    if {![file exists $path]} { fail "no $what $path, which $::env(LIMITS_LOG) reads" }
}
foreach {corner library} $libraries {
    if {![file exists $library]} { fail "no Liberty $library, which $::env(LIMITS_LOG) reads" }
}
if {$mode eq "end"} {
    set database [file join $results $stage.odb]
    if {![file exists $database]} { fail "no database $database" }
}

define_corners {*}$corners
foreach {corner library} $libraries {
    read_liberty -corner $corner $library
}
read_db $database
read_sdc $sdc
source $rc
set block [ord::get_db_block]

# every driven signal net with the limits it breaks
proc write_nets {path estimate} {
    global block database sdc

    # The report without -violators tells which kinds of limit are set at all.
    report_check_types -max_slew -max_capacitance -max_fanout > $path.checks_all
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $path.checks
    set kinds {}
    set violations [dict create]
    foreach report [list $path.checks_all $path.checks] {
        set handle [open $report]
        set kind ""
        foreach line [split [read $handle] \n] {
            set line [string trim $line]
            if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s} $line]} continue
            if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
                if {$kind ni $kinds} { lappend kinds $kind }
                continue
            }
            if {$kind ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+\((VIOLATED|MET)\))?$} \
                    $line -> pin limit value slack]} {
                if {$report eq "$path.checks" && $slack < 0} {
                    dict lappend violations $pin [list $kind $limit $value $slack]
                }
                continue
            }
            fail "unparsed line in $report: $line"
        }
        close $handle
    }

    set ports [dict create]
    foreach port [concat [all_inputs] [all_outputs]] {
        dict set ports [get_full_name $port] $port
    }

    set dbu [$block getDbUnitsPerMicron]
    set lines [list "database $database" "constraints $sdc" "estimate $estimate" "limits [join $kinds { }]"]
    set mapped 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        lassign [driver_of $net] kind driver
        if {$kind eq "none"} continue
        set loads 0
        set slew ""
        set xs {}
        set ys {}
        set names {}
        foreach term [$net getITerms] {
            set box [[$term getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$term isInputSignal]} { incr loads }
            set pin [sta::db_to_sta_pin $term]
            if {$pin eq "NULL" || $pin eq ""} continue
            set value [get_property $pin slew_max]
            if {[string is double -strict $value] && ($slew eq "" || $value > $slew)} { set slew $value }
            lappend names [get_full_name $pin]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$bterm getIoType] in {OUTPUT INOUT}} { incr loads }
            lappend names [plain [$bterm getName]]
        }

        # worst violation of each kind on any pin of the net
        set broken [dict create]
        foreach name $names {
            if {![dict exists $violations $name]} continue
            incr mapped
            foreach entry [dict get $violations $name] {
                lassign $entry what limit value margin
                if {![dict exists $broken $what] || $margin < [lindex [dict get $broken $what] 2]} {
                    dict set broken $what [list $limit $value $margin]
                }
            }
        }

        if {$kind eq "pin"} {
            set slack [get_property [sta::db_to_sta_pin $driver] slack_max]
        } else {
            set name [plain [$driver getName]]
            if {![dict exists $ports $name]} { fail "port $name is unknown to the timer" }
            set slack [get_property [dict get $ports $name] slack_max]
        }
        set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set fields [list [$net getName] [token_of $kind $driver] $loads [format %.1f $length] [number $slew]]
        foreach what {slew capacitance fanout} {
            if {[dict exists $broken $what]} {
                lassign [dict get $broken $what] limit value margin
                lappend fields "$value/$limit"
            } else {
                lappend fields ""
            }
        }
        lappend fields [number $slack]
        lappend lines [join $fields \t]
    }

    set pins [dict size $violations]
    if {$mapped != $pins} { fail "$pins violating pins in $path.checks, $mapped of them found on nets" }
    lappend lines "end [expr {[llength $lines] - 1}]"
    write_file $path $lines
    puts "[file tail $path]: nets [expr {[llength $lines] - 6}], violating pins $pins, limits set: [join $kinds {, }]"
}

if {$mode eq "start"} {
    # the stage's own instances, before any hook adds to them
    set instances [list "database $database"]
    foreach inst [$block getInsts] { lappend instances [$inst getName] }
    lappend instances "end [expr {[llength $instances] - 1}]"
    write_file $out.cells $instances

    # A stage that routes before it repairs is read on its own global routes,
    # after the hooks it sourced ahead of them.
    if {$route ne ""} {
        foreach hook $hooks {
            if {![file exists $hook]} { fail "no hook $hook, which $::env(LIMITS_LOG) sources" }
            source $hook
        }
        regsub -- {-congestion_report_file \S+} $route {} route
        pin_access
        global_route {*}$route
        estimate_parasitics -global_routing
        set estimate "global routes"
    } else {
        estimate_parasitics -placement
        set estimate placement
    }

    write_nets $out.nets $estimate
    exit 0
}

# instances of the start database
set before_path $out.cells
if {![file exists $before_path]} { fail "no instance list $before_path from the start session" }
set handle [open $before_path]
set before_lines [split [string trimright [read $handle] \n] \n]
close $handle
if {![regexp {^end (\d+)$} [lindex $before_lines end] -> count] || $count != [llength $before_lines] - 2} {
    fail "$before_path is cut short"
}
set before [dict create]
foreach name [lrange $before_lines 1 end-1] { dict set before $name 1 }

# driver ahead of each added repeater, through the repeaters of this stage
set lines [list "database $database"]
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![is_repeater $inst]} continue
    lappend added $inst
    set token none:
    set current $inst
    for {set depth 0} {$depth < 256} {incr depth} {
        set input [signal_term $current 0]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        lassign [driver_of [$input getNet]] kind driver
        if {$kind ne "pin"} {
            set token [token_of $kind $driver]
            break
        }
        set upper [$driver getInst]
        if {[dict exists $before [$upper getName]]} {
            set token [token_of pin $driver]
            break
        }
        if {![is_repeater $upper]} {
            set token "new:[$upper getName]"
            break
        }
        set current $upper
    }
    lappend lines "[$inst getName]\t[[$inst getMaster] getName]\t$token"
}
lappend lines "end [expr {[llength $lines] - 1}]"
write_file $out.added $lines
puts "added repeaters [llength $added]"

# the stage's placement without its repeaters
# Each one is taken out by joining its output net to its input net, so
# inverters go too and the logic sense of a net can flip, which no limit or
# slack reading here depends on. Clock tree cells stay, and so do repeaters
# beside a cell or net that may not be touched.
set kept 0
foreach inst $added {
    set input [signal_term $inst 0]
    set output [signal_term $inst 1]
    set upper [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set lower [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$upper ne "NULL" && [$upper getSigType] eq "CLOCK" || [$inst isDoNotTouch]} {
        incr kept
        continue
    }
    set fixed 0
    foreach net [list $upper $lower] {
        if {$net eq "NULL"} continue
        if {[$net isDoNotTouch]} { set fixed 1 }
        foreach term [$net getITerms] {
            if {[[$term getInst] isDoNotTouch]} { set fixed 1 }
        }
    }
    if {$fixed} {
        incr kept
        continue
    }
    if {$input ne "NULL"} { $input disconnect }
    if {$output ne "NULL"} { $output disconnect }
    if {$upper ne "NULL" && $lower ne "NULL" && $upper ne $lower} {
        foreach term [$lower getITerms] {
            $term disconnect
            $term connect $upper
        }
        foreach bterm [$lower getBTerms] {
            $bterm disconnect
            $bterm connect $upper
        }
        odb::dbNet_destroy $lower
    }
    odb::dbInst_destroy $inst
}
puts "taken out [expr {[llength $added] - $kept}], kept $kept on clock or fixed nets"
estimate_parasitics -placement
write_nets $out.unbuffered "end placement without the stage's repeaters"
