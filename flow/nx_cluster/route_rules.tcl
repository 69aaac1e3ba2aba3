source [file join $::env(NX_ROOT) flow nx_cluster boundary_outputs.tcl]

# Long nets between the shared units get double spacing before global
# routing. A net is taken with its repeaters, from its first driver that is
# not a repeater to the loads behind them, and is chosen by the units at its
# ends and by its placed length, so that the rule holds for a new netlist.
namespace eval route_rules {
  variable rule nx_spaced
  # With M2 and M3 spaced too, the global router dropped the rule on 646 of
  # 1,132 nets to relieve congestion (GRT-0273), against 366 with M4 to M7.
  variable spacing {M4:M7 *2}
  # The sequencer's broadcast crosses the die to all eight fetch units and
  # the twelve link fences in one cycle, and takes three times the spacing
  # and twice the width.
  variable broadcast_rule nx_spaced_wide
  variable broadcast_spacing {M4:M7 *3}
  variable broadcast_width {M4:M7 *2}
  # Placed length is the sum of the half perimeters of the nets behind one
  # driver. In release 1.4 the nets into the response registers reached
  # 150 ps of coupling delta from 50 um on, the broadcast from 200 um and the
  # SRAM outputs from 250 um. The write data reached it at almost every
  # length, but taken from 200 um with the rest it made 145 mm of spaced
  # wire, and the global router dropped the rule on over a thousand nets.
  variable min_length [dict create "ring response" 50.0 "schedule broadcast" 200.0 \
    "SRAM read-back" 250.0 "SRAM write data" 400.0]
  # Enables and resets fan out to hundreds of pins and are left to their
  # own buffer trees.
  variable max_leaves 32
  # The broadcast roots are logic gates of two drive at most, and with their
  # long trees they lost up to 375 ps to coupling in trials of release 1.6,
  # where neither a cure nor a repair could make them stronger.
  variable broadcast_driver BUFx16f_ASAP7_75t_L
  variable report ""
  if {[info exists ::env(REPORTS_DIR)]} {
    set report [file join $::env(REPORTS_DIR) route_rules.rpt]
  }
  if {[info exists ::env(ROUTE_RULES_REPORT)]} {
    set report $::env(ROUTE_RULES_REPORT)
  }

  proc repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
  }

  proc term_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }

  # unit of a pin: sequencer, response, ring, fetch, sram, tile, link, port,
  # logic at the top level, or other
  proc unit_of {term} {
    if {[string match "port:*" $term]} {
      return port
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match fakeram* $master]} {
      return sram
    }
    if {$master eq "nx_tile"} {
      return tile
    }
    if {[string match u_sequencer.* $name]} {
      return sequencer
    }
    if {[string match u_ring_ctrl.u_cross_recv.* $name]} {
      return response
    }
    if {[string match u_ring_ctrl.* $name]} {
      return ring
    }
    if {[regexp {^u_fetch_r\d+_c\d+\.} $name]} {
      return fetch
    }
    if {[string match u_retime_* $name]} {
      return link
    }
    if {![string match u_* $name]} {
      return logic
    }
    return other
  }

  proc endpoint {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} [$master getName]]}
  }

  # Units of the registers, blocks and ports behind the leaves, through at
  # most four logic cells, since flat synthesis gives the logic between two
  # units no unit of its own. Scan pins and ports are left out.
  proc ends_of {leaves} {
    set ends [dict create]
    set pending {}
    foreach leaf $leaves {
      if {[string match "port:*" $leaf]} {
        if {![string match port:scan_* $leaf]} {
          dict set ends port 1
        }
        continue
      }
      if {[[$leaf getMTerm] getName] in {SI SE}} {
        continue
      }
      set inst [$leaf getInst]
      if {[endpoint $inst]} {
        dict set ends [unit_of $leaf] 1
      } else {
        lappend pending [list $inst 1]
      }
    }
    set seen [dict create]
    while {[llength $pending]} {
      lassign [lindex $pending end] inst depth
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} {
          continue
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_* [$bterm getName]]} {
            dict set ends port 1
          }
        }
        foreach term [$net getITerms] {
          if {![$term isInputSignal] || [[$term getMTerm] getName] in {SI SE}} {
            continue
          }
          set next [$term getInst]
          if {[endpoint $next]} {
            dict set ends [unit_of $term] 1
          } elseif {$depth < 4} {
            lappend pending [list $next [expr {[repeater $next] ? $depth : $depth + 1}]]
          }
        }
      }
    }
    dict keys $ends
  }

  # units of the registers, blocks and ports ahead of a logic driver
  proc starts_of {root} {
    if {[string match "port:*" $root]} {
      return port
    }
    set inst [$root getInst]
    if {[endpoint $inst]} {
      return [unit_of $root]
    }
    set starts [dict create]
    set pending [list [list $inst 1]]
    set seen [dict create]
    while {[llength $pending]} {
      lassign [lindex $pending end] inst depth
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [set net [$input getNet]] eq "NULL"} {
          continue
        }
        if {[$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            dict set starts port 1
          }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set previous [$driver getInst]
        if {[endpoint $previous]} {
          dict set starts [unit_of $driver] 1
        } elseif {$depth < 4} {
          lappend pending [list $previous [expr {[repeater $previous] ? $depth : $depth + 1}]]
        }
      }
    }
    dict keys $starts
  }

  # class of a driver and its loads, or "" for a net that keeps the default
  proc class_of {root leaves} {
    set starts [starts_of $root]
    set ends [ends_of $leaves]
    if {![string match "port:*" $root] && [unit_of $root] eq "sram"} {
      return "SRAM read-back"
    }
    if {"response" in $ends && [llength [lsearch -all -inline -not -exact $starts response]]} {
      return "ring response"
    }
    if {"sram" in $starts} {
      return "SRAM read-back"
    }
    if {"sequencer" in $starts && ("fetch" in $ends || "tile" in $ends || "sequencer" in $ends || "link" in $ends)} {
      return "schedule broadcast"
    }
    if {("ring" in $starts || "response" in $starts) && ("fetch" in $ends || "sram" in $ends)} {
      return "SRAM write data"
    }
    return ""
  }

  proc half_perimeter {net} {
    set box [$net getTermBBox]
    if {$box eq "NULL"} {
      return 0.0
    }
    expr {[ord::dbu_to_microns [$box dx]] + [ord::dbu_to_microns [$box dy]]}
  }

  # nets and leaves behind a driver, through repeaters
  proc tree_of {net} {
    set nets {}
    set leaves {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
      set current [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen $current]} {
        continue
      }
      dict set seen $current 1
      lappend nets $current
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend leaves port:[$bterm getName]
        }
      }
      foreach term [$current getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        if {[repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        } else {
          lappend leaves $term
        }
      }
    }
    list $nets $leaves
  }

  proc apply {} {
    variable rule
    variable spacing
    variable broadcast_rule
    variable broadcast_spacing
    variable broadcast_width
    variable min_length
    variable max_leaves
    variable report
    set block [ord::get_db_block]

    # roots
    set chosen {}
    set counts [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
        continue
      }
      set root ""
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set root port:[$bterm getName]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        if {[repeater [$driver getInst]]} {
          continue
        }
        set root $driver
      }
      if {$root eq ""} {
        continue
      }
      lassign [tree_of $net] nets leaves
      if {[llength $leaves] > $max_leaves} {
        continue
      }
      set class [class_of $root $leaves]
      if {$class eq ""} {
        continue
      }
      set length 0.0
      foreach member $nets {
        set length [expr {$length + [half_perimeter $member]}]
      }
      dict incr counts "$class seen"
      if {$length < [dict get $min_length $class]} {
        continue
      }
      dict incr counts $class
      lappend chosen [list $class $root $length $nets [llength $leaves]]
    }
    foreach class [dict keys $min_length] {
      set seen [expr {[dict exists $counts "$class seen"] ? [dict get $counts "$class seen"] : 0}]
      set taken [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
      puts "route_rules: $class, $taken of $seen drivers at [dict get $min_length $class] um or more"
    }
    if {![llength $chosen]} {
      utl::error FLW 991 "route_rules: no net of the chosen classes is long enough for the rule"
    }

    # rule and assignment
    if {[$block findNonDefaultRule $rule] eq "NULL"} {
      create_ndr -name $rule -spacing $spacing
    }
    if {[$block findNonDefaultRule $broadcast_rule] eq "NULL"} {
      create_ndr -name $broadcast_rule -spacing $broadcast_spacing -width $broadcast_width
    }
    set ruled 0
    set wire 0.0
    foreach entry $chosen {
      lassign $entry class root length nets
      set own [expr {$class eq "schedule broadcast" ? $broadcast_rule : $rule}]
      foreach member $nets {
        if {[$member getNonDefaultRule] ne "NULL"} {
          continue
        }
        assign_ndr -ndr $own -net [$member getName]
        incr ruled
      }
      set wire [expr {$wire + $length}]
    }
    puts [format "route_rules: %d nets behind %d drivers get %s or %s, %.0f um placed" $ruled [llength $chosen] \
      $rule $broadcast_rule $wire]

    # strong drivers at the broadcast roots
    variable broadcast_driver
    set driven 0
    foreach entry $chosen {
      lassign $entry class root
      if {$class ne "schedule broadcast" || [string match "port:*" $root] || [repeater [$root getInst]]} {
        continue
      }
      set inst [$root getInst]
      set box [$inst getBBox]
      set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
      insert_buffer -net [[$root getNet] getName] -buffer_cell $broadcast_driver -location $location \
        -buffer_name nx_broadcast_driver -net_name nx_broadcast_net
      set loads {}
      foreach term [[$root getNet] getITerms] {
        if {[$term isInputSignal]} {
          lappend loads $term
        }
      }
      if {[llength $loads] != 1} {
        utl::error FLW 992 "route_rules: [term_name $root] drives [llength $loads] pins after its broadcast driver was put in"
      }
      set driver [[lindex $loads 0] getInst]
      $driver setDoNotTouch 1
      set tree [[$driver findITerm Y] getNet]
      if {[$tree getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr $broadcast_rule -net [$tree getName]
      }
      incr driven
    }
    if {$driven} {
      detailed_placement
    }
    puts "route_rules: $driven broadcast roots get a $broadcast_driver"

    if {$report ne ""} {
      set file [open $report.part w]
      puts $file "class\troot\tplaced_um\tnets\tleaves"
      foreach entry [lsort -index 2 -real -decreasing $chosen] {
        lassign $entry class root length nets leaves
        set name [expr {[string match "port:*" $root] ? $root : [term_name $root]}]
        puts $file [format "%s\t%s\t%.1f\t%d\t%d" $class $name $length [llength $nets] $leaves]
      }
      puts $file "end [llength $chosen]"
      close $file
      file rename -force $report.part $report
    }
  }
}

route_rules::apply
