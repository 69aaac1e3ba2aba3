# Clock ECO on the routed top, ahead of the crosstalk cures
# Two changes to the built tree are made here, on the routed database, and
# only the touched nets are routed again, so that the rest of the routed top
# stays as it is, and the cures then read the moved clocks. Made at the tree
# step instead, they placed and routed the whole top afresh, and the cures no
# longer closed (the far fetch units' step address 34 ps short with coupling
# after twelve rounds).
#
# cts_repair.tcl clocks the sequencer's registers two levels above their
# leaves, the run request register among them, which samples seq_run and so
# is a port register: it arrived 66 ps before the mean, outside the 47 ps that
# sign-off allows port registers. It goes onto the nearest leaf below its own
# branch.
#
# cts_repair.tcl also hangs each SRAM's clock chain on a branch net after the
# tree was balanced. A branch driver of four drive that took two such chains
# clocked its fetch registers and SRAMs 40 ps after the rest (cluster skew
# 136.3 ps against 100 ps). The driver of every net that feeds an SRAM clock
# chain takes the tree's strongest buffer.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_ECO_IN) 5_1_grt.sdc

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
  utl::error FLW 1011 "clock_eco: seq_run reaches no register"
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
    utl::error FLW 1012 "clock_eco: no clock leaf for [$inst getName]"
  }
  set leaf_net [[$nearest findITerm Y] getNet]
  $pin disconnect
  $pin connect $leaf_net
  lappend touched $net $leaf_net
  incr moved
  puts [format "clock_eco: %s from %s onto %s, %.1f um away" [$inst getName] [$driver getName] \
    [$nearest getName] [ord::dbu_to_microns $best]]
}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# drivers of the SRAM clock chains
set strongest BUFx12f_ASAP7_75t_R
set sized 0
foreach inst [$block getInsts] {
  if {![string match ram_clock_buffer_* [$inst getName]]} continue
  set feed [[$inst findITerm A] getNet]
  set driver [[$feed getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {[string match ram_clock_buffer_* [$driver getName]] || $master eq $strongest} continue
  if {![string match BUF* $master]} {
    utl::error FLW 1014 "clock_eco: [$driver getName] ($master) drives an SRAM clock chain and is no buffer"
  }
  replace_cell [get_cells [$driver getName]] [get_lib_cells */$strongest]
  puts "clock_eco: [$driver getName] from $master to $strongest, it feeds [$inst getName]"
  incr sized
}
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0
set left [detailed_route_num_drvs]
if {$left > 0} {
  utl::error FLW 1013 "clock_eco: $left router violations left"
}

# hold after the change
# An end that the moved clocks leave within the hold margin on the router's
# own extraction gets one delay cell in front of it, as in the cure stage.
set hold_margin 3.0
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(CLOCK_ECO_OUT)_hold.spef
write_spef $spef
read_spef $spef
set short {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend short [get_full_name [get_property $end endpoint]]
}
set short [lsort -unique $short]
set delay_cell [get_lib_cells */HB2xp67_ASAP7_75t_R]
global_route -start_incremental
foreach name $short {
  insert_buffer -load_pins [get_pins $name] -buffer_cell $delay_cell -buffer_name hold_eco -net_name hold_eco_net
  puts "clock_eco: delay cell in front of $name"
}
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0
file delete $spef
set left [detailed_route_num_drvs]
puts "clock_eco: $moved of [llength $port_registers] port registers put on a leaf, $sized SRAM clock feed drivers sized,\
 [llength $short] delay cells for hold, $left router violations left"
if {$left > 0} {
  utl::error FLW 1013 "clock_eco: $left router violations left"
}

write_db $::env(RESULTS_DIR)/$::env(CLOCK_ECO_OUT).odb
