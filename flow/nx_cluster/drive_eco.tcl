# Crosstalk cures on the routed cluster, one round
# Each listed pin of DRIVE_PINS is the output of a cell on a path that misses
# with coupling; the cell takes the next stronger size of its family and
# threshold, from the sizes below. Buffers and inverters go to at least three
# times the drive of a small cell, other gates one step up, scan flops too,
# since a launch register of x1 drove some of the longest coupled nets. Plain
# flops, clock gates, blocks and cells that may not be touched keep their size.
# Each pin of DRIVE_WIDE (optional) drives a net that gets double width and
# double spacing on M2 to M7, and is routed again; the wider wire has less
# resistance and the wider gap less coupling to its neighbours. A listed gate
# of such a net that is already at its largest size and drives over 20 um of
# net gets a BUFx12f after it, so that it drives one pin beside it.
# Each pin of DRIVE_SPLIT (optional) drives a net of a chip-level hop; long
# ones get repeaters (below).
# Each pin of DRIVE_HOLD (optional) is a register or block input that misses
# hold with coupling; it gets one delay cell in front of it.
# The cells are legalized again, the touched nets are routed again from their
# global routes, and detailed routing must end without violations.
# Inputs (environment): DRIVE_IN and DRIVE_OUT (database names in the
# results folder), DRIVE_PINS, DRIVE_WIDE, DRIVE_SPLIT and DRIVE_HOLD (files of pin
# names, one a line), RCX_RULES. Outputs: DRIVE_OUT .odb, .spef and .v.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DRIVE_IN) 5_1_grt.sdc

proc drive_stronger {master} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(p\d+)?(f|DC)?_ASAP7_75t_([A-Z]+)$} $master -> family drive fraction suffix vt]} {
    return ""
  }
  switch -- $family {
    BUF { set sizes {BUFx6f BUFx8 BUFx10 BUFx12f} }
    INV { set sizes {INVx4 INVx5 INVx6 INVx8 INVx11} }
    CKINVDC { return "" }
    default { set sizes [list ${family}x2 ${family}x3 ${family}x4] }
  }
  foreach size $sizes {
    regexp {x(\d+)} $size -> next
    if {$next <= $drive} {
      continue
    }
    set name ${size}_ASAP7_75t_$vt
    if {[llength [get_lib_cells -quiet */$name]]} {
      return $name
    }
  }
  return ""
}

proc pin_list {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return {}
  }
  set file [open $::env($variable)]
  set pins [split [string trim [read $file]] "\n"]
  close $file
  return $pins
}

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set seen [dict create]
set changed 0
set kept 0
set largest {}
global_route -start_incremental
foreach name [pin_list DRIVE_PINS] {
  set pin [get_pins -quiet $name]
  set cell [expr {[llength $pin] ? [get_cells -quiet -of_objects $pin] : ""}]
  if {![llength $cell]} {
    incr kept
    continue
  }
  set cell_name [get_full_name $cell]
  if {[dict exists $seen $cell_name]} {
    continue
  }
  dict set seen $cell_name 1
  set master [get_property $cell ref_name]
  if {[regexp {^(DFF|ICG|fakeram|nx_tile)} $master]} {
    incr kept
    continue
  }
  set stronger [drive_stronger $master]
  if {$stronger eq "" || [catch {replace_cell $cell [get_lib_cells */$stronger]}]} {
    if {$stronger eq "" && ![regexp {^(BUF|INV|HB|SDF)} $master]} {
      lappend largest $name
    }
    incr kept
    continue
  }
  incr changed
}
puts "drive_eco: $changed cells made stronger, $kept listed pins kept"


set wide_nets [dict create]
foreach name [pin_list DRIVE_WIDE] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    dict set wide_nets [get_full_name $net] 1
  }
}
if {[dict size $wide_nets]} {
  if {[$block findNonDefaultRule nx_wide] eq "NULL"} {
    create_ndr -name nx_wide -width {M2:M7 *2} -spacing {M2:M7 *2}
  }
  foreach name [dict keys $wide_nets] {
    assign_ndr -ndr nx_wide -net $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "drive_eco: [dict size $wide_nets] nets widened"

# gates at their largest size on nets that are widened
set isolate_um 20.0
set isolated 0
set wide_pins [pin_list DRIVE_WIDE]
foreach name $largest {
  if {$name ni $wide_pins} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$net getTermBBox]
  if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] <= $isolate_um} {
    continue
  }
  set place [[$iterm getInst] getLocation]
  insert_buffer -net [$net getName] -buffer_cell [get_lib_cells */BUFx12f_ASAP7_75t_R] \
    -location [lmap value $place { ord::dbu_to_microns $value }] -buffer_name nx_xt_isolate -net_name nx_xt_isolate_net
  # whichever net keeps the loads keeps the widened rule
  set short [$iterm getNet]
  if {$short eq $net} {
    set buffer [[lindex [lsearch -all -inline -not [$net getITerms] $iterm] 0] getInst]
    set tree [[$buffer findITerm Y] getNet]
    if {[$net getNonDefaultRule] ne "NULL"} {
      assign_ndr -ndr [[$net getNonDefaultRule] getName] -net [$tree getName]
    }
  }
  incr isolated
}
puts "drive_eco: $isolated gates at their largest size get a buffer after them"

# A listed net of a chip-level hop that runs further than DRIVE_SPLIT_UM from
# its driver to its farthest load or port gets BUFx12f repeaters spread
# evenly along that span, one for each DRIVE_SPLIT_UM.
set repeater_cell [get_lib_cells */BUFx12f_ASAP7_75t_R]
set repeaters 0
set split_um [expr {[info exists ::env(DRIVE_SPLIT_UM)] ? $::env(DRIVE_SPLIT_UM) : 150}]
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}
foreach name [pin_list DRIVE_SPLIT] {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  lassign [pin_point $iterm] x0 y0
  set far 0
  set x1 $x0
  set y1 $y0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    lassign [pin_point $load] x y
    if {abs($x - $x0) + abs($y - $y0) > $far} {
      set far [expr {abs($x - $x0) + abs($y - $y0)}]
      set x1 $x
      set y1 $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    if {abs($x - $x0) + abs($y - $y0) > $far} {
      set far [expr {abs($x - $x0) + abs($y - $y0)}]
      set x1 $x
      set y1 $y
    }
  }
  set count [expr {int([ord::dbu_to_microns $far] / $split_um)}]
  # The scan port drivers are kept from repair; they take their repeaters
  # and are kept again.
  set driver [$iterm getInst]
  set kept [$driver isDoNotTouch]
  if {$count > 0 && $kept} {
    $driver setDoNotTouch 0
  }
  for {set i $count} {$i >= 1} {incr i -1} {
    # from the far end back to the driver, so that each repeater drives the
    # part of the net beyond it
    set x [ord::dbu_to_microns [expr {$x0 + ($x1 - $x0) * $i / ($count + 1)}]]
    set y [ord::dbu_to_microns [expr {$y0 + ($y1 - $y0) * $i / ($count + 1)}]]
    set current [[$iterm getNet] getName]
    set buffer [insert_buffer -net $current -buffer_cell $repeater_cell -location [list $x $y] \
      -buffer_name nx_xt_repeater -net_name nx_xt_repeater_net]
    incr repeaters
  }
  if {$kept} {
    $driver setDoNotTouch 1
  }
}
puts "drive_eco: $repeaters repeaters on long hop nets"

set delay_cell [get_lib_cells */HB2xp67_ASAP7_75t_R]
set delayed 0
foreach name [pin_list DRIVE_HOLD] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    utl::error FLW 962 "drive_eco: no hold pin $name"
  }
  insert_buffer -load_pins $pin -buffer_cell $delay_cell -buffer_name nx_xt_hold -net_name nx_xt_hold_net
  incr delayed
}
puts "drive_eco: $delayed delay cells in front of hold pins"

detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0
set left [detailed_route_num_drvs]
puts "drive_eco: $left router violations left, [expr {[llength [$block getInsts]] - $cells_before}] cells added"
if {$left > 0} {
  utl::error FLW 961 "drive_eco: $left router violations left"
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_db $::env(RESULTS_DIR)/$::env(DRIVE_OUT).odb
write_spef $::env(RESULTS_DIR)/$::env(DRIVE_OUT).spef
write_verilog $::env(RESULTS_DIR)/$::env(DRIVE_OUT).v
