source [file join $::env(NX_ROOT) flow scan stitch.tcl]
set block [ord::get_db_block]

# leaf net of the nearest core register
proc nearest_leaf {term} {
  set block [ord::get_db_block]
  set box [$term getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set best {}
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[scan_clock_root $clock] ne "clk"} continue
    set flop_box [$inst getBBox]
    set distance [expr {abs([$flop_box xCenter] - $x) + abs([$flop_box yCenter] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Each SRAM gets a buffer of its own beside the leaf buffer of its nearest
# register, fed from the net above that leaf's parent. Hung on the leaf itself, its clock pin slowed that leaf and its
# registers by 45 ps in extracted timing. The pin's load takes the largest
# tree buffer, since a BUFx4 there arrived 100 ps after its input.
set ram_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set index 0
foreach name $::ram_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  set leaf [nearest_leaf $pin]
  if {$leaf eq ""} {
    utl::error FLW 942 "no register leaf of clk near $name"
  }
  set driver [[$leaf getFirstOutput] getInst]
  set beside $driver
  set parent [[$driver findITerm A] getNet]
  # One level further up, so that the SRAM's clock arrives with that of the
  # fetch registers, not one buffer after them: the SRAM asks 50 ps of hold
  # at its inputs, and its read data gain the same time.
  set upper [[$parent getFirstOutput] getInst]
  if {[string match BUF* [[$upper getMaster] getName]]} {
    set driver $upper
    set parent [[$upper findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $ram_clock_master ram_clock_buffer_$index]
  set net [odb::dbNet_create $block ram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$beside getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 "$name clock from [$parent getName] beside [$beside getName]"
  incr index
}
global_connect
detailed_placement

# port delays from the built tree
set ::clock_tree_built 1
source $::env(CLUSTER_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

source [file join $::env(NX_ROOT) flow hold_cells.tcl]
repair_timing_helper
# Spare setup slack goes to smaller and slower cells, which lower the
# workload's power; hold is then repaired again.
repair_timing -recover_power 100
repair_hold_with_delay_cells
detailed_placement
check_placement -verbose
