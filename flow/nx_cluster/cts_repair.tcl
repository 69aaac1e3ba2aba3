source [file join $::env(NX_ROOT) flow scan stitch.tcl]
set block [ord::get_db_block]

# clock net reached from the root through buffers alone
proc ungated_clock {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

# leaf net of the nearest ungated core register
# Registers behind a clock gate are left out, because a clock taken from
# their branch would stop with the gate.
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
    if {[scan_clock_root $clock] ne "clk" || ![ungated_clock $net]} continue
    set flop_box [$inst getBBox]
    set distance [expr {abs([$flop_box xCenter] - $x) + abs([$flop_box yCenter] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Each SRAM's clock pin is held off the tree and fed beside the leaf buffer
# of its nearest register. Hung on that leaf itself, its clock pin slowed the
# leaf and its registers by 45 ps in extracted timing, and a BUFx4 driving
# the pin arrived 100 ps after its input, so the pin gets a BUFx12f of its own.
# Fed from the leaf's parent net (release 1.0), the SRAM's clock arrived
# 22 ps after that of the fetch registers that drive its write data and
# address, and the SRAM asks 50 ps of hold there: 2,223 hold buffers. Fed
# from the net one level higher through one buffer, it arrived 35 to 80 ps
# before the cluster's registers and broke the 100 ps skew bound (118.5 ps).
# Three buffers in series from that net put it inside the registers' own
# spread (trials of run record R18). Once the fetch registers sat behind
# clock gates, the nearest ungated leaf lay deeper, and three buffers
# clocked the SRAMs up to 34 ps after the latest register (skew 101.1 ps,
# read-back -16 ps in R22's first run), so two remain.
set ram_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set ram_clock_stages 2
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
  set upper [[$parent getFirstOutput] getInst]
  if {[string match BUF* [[$upper getMaster] getName]]} {
    set parent [[$upper findITerm A] getNet]
  }
  set previous $parent
  for {set stage 0} {$stage < $ram_clock_stages} {incr stage} {
    set buffer [odb::dbInst_create $block $ram_clock_master ram_clock_buffer_${index}_$stage]
    set net [odb::dbNet_create $block ram_clock_${index}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$beside getLocation]
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  $pin connect $previous
  utl::info FLW 943 "$name clock from [$parent getName] through $ram_clock_stages buffers beside [$beside getName]"
  incr index
}
# The sequencer's registers launch its step and issue broadcast, which
# reaches the far fetch units and link fences in one cycle, and their leaves
# lay ten buffers deep against six and a clock gate for the fetch registers
# (70 ps later in a trial of release 1.6). They are clocked two levels above
# their leaves, and a leaf left without loads is taken out.
set sequencer_levels 2
set sequencer_registers {}
foreach inst [$block getInsts] {
  if {[string match u_sequencer.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend sequencer_registers $inst
  }
}
set moved 0
set emptied 0
foreach inst $sequencer_registers {
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  for {set level 0} {$level < $sequencer_levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 945 "[$inst getName]: no clock buffer $level levels above its leaf"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set leaf [$pin getNet]
  $pin disconnect
  $pin connect $net
  incr moved
  if {![llength [$leaf getITerms]] || [llength [$leaf getITerms]] == 1} {
    set buffer [[$leaf getFirstOutput] getInst]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    incr emptied
  }
}
utl::info FLW 946 "$moved sequencer registers clocked $sequencer_levels levels above their leaves, $emptied leaves taken out"
global_connect
detailed_placement

# port delays from the built tree
set ::clock_tree_built 1
source $::env(CLUSTER_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

source [file join $::env(NX_ROOT) flow nx_cluster boundary_outputs.tcl]
repair_timing_helper
# Spare setup slack goes to smaller and slower cells, which lower the
# workload's power; hold is then repaired again.
repair_timing -recover_power 100
repair_hold_with_delay_cells
detailed_placement
check_placement -verbose
