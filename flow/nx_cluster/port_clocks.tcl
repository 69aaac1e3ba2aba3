# Port registers back on their leaves, on the routed top
# cts_repair.tcl clocks the sequencer's registers two levels above their
# leaves, the run request register among them, which samples seq_run and so
# is a port register: it then arrived 66 ps before the mean, outside the 47 ps
# that sign-off allows port registers. Moved at the tree step instead, the
# whole top was placed and routed afresh and the crosstalk cures no longer
# closed (the far fetch units' step address 34 ps short with coupling after
# twelve rounds). Here each such register goes onto the nearest leaf of its
# clock on the routed and cured top, and only the two clock nets are routed
# again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PORT_CLOCKS_IN) 5_1_grt.sdc

set block [ord::get_db_block]

# registers that seq_run reaches through logic
set port_registers {}
set nets [list [[$block findBTerm seq_run] getNet]]
for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend port_registers $inst
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
  }
  set nets $next
}
set port_registers [lsort -unique $port_registers]
if {![llength $port_registers]} {
  utl::error FLW 1011 "port_clocks: seq_run reaches no register"
}

global_route -start_incremental
set moved 0
set touched {}
foreach inst $port_registers {
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  set driver [[$net getFirstOutput] getInst]
  if {[string match clkbuf_leaf_* [$driver getName]]} {
    continue
  }
  # leaves below the register's own branch
  set leaves {}
  set branch [list $net]
  for {set level 0} {$level < 4 && [llength $branch]} {incr level} {
    set next {}
    foreach below $branch {
      foreach iterm [$below getITerms] {
        set buffer [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} continue
        if {[string match clkbuf_leaf_* [$buffer getName]]} {
          lappend leaves $buffer
        } else {
          lappend next [[$buffer findITerm Y] getNet]
        }
      }
    }
    set branch $next
  }
  lassign [$inst getLocation] x y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 1012 "port_clocks: no clock leaf for [$inst getName]"
  }
  set leaf_net [[$nearest findITerm Y] getNet]
  $pin disconnect
  $pin connect $leaf_net
  lappend touched $net $leaf_net
  incr moved
  puts [format "port_clocks: %s from %s onto %s, %.1f um away" [$inst getName] [$driver getName] \
    [$nearest getName] [ord::dbu_to_microns $best]]
}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0
set left [detailed_route_num_drvs]
puts "port_clocks: $moved of [llength $port_registers] port registers put on a leaf, $left router violations left"
if {$left > 0} {
  utl::error FLW 1013 "port_clocks: $left router violations left"
}

write_db $::env(RESULTS_DIR)/$::env(PORT_CLOCKS_OUT).odb
