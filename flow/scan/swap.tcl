proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    if {[regexp {^DFFLQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        return SDFLx${drive}_ASAP7_75t_$vt
    }
    return ""
}

# The masters differ in pin count, so dbInst swapMaster refuses them and each
# flop is rebuilt: a new instance takes the pins, place and name of the old.
proc scan_swap {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_term [$block findBTerm $enable_port]
    if {$enable_term eq "NULL"} {
        utl::error FLW 901 "scan_swap: no port $enable_port"
    }
    set enable_net [$enable_term getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $enable_port]
        $enable_term connect $enable_net
    }

    set swapped 0
    set left {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential]} continue
        set twin_name [scan_twin [$master getName]]
        if {$twin_name eq ""} {
            if {![string match ICG* [$master getName]] && ![string match SDF* [$master getName]]} {
                lappend left "[$inst getName] ([$master getName])"
            }
            continue
        }
        set twin [$db findMaster $twin_name]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]

        set scan [odb::dbInst_create $block $twin "${name}__scan"]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable_net
        if {$status ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }

    utl::info FLW 902 "scan_swap: $swapped flops swapped to scan flops"
    if {[llength $left]} {
        utl::error FLW 903 "scan_swap: flops without a scan twin: [join [lrange $left 0 9] {, }]"
    }
    return $swapped
}
