# Stronger drivers on listed paths of the routed cluster (a trial ECO)
# Each listed pin is the output of a cell on a path that misses; the cell
# takes the next stronger size of its family and threshold, from the sizes
# below. Buffers and inverters go to at least three times the drive of a
# small cell, other gates one step up. Registers, clock gates, blocks and
# cells that may not be touched keep their size. No cell is added. The cells
# are legalized again, the touched nets are routed again from their global
# routes, and the result is extracted.
# Inputs (environment): DRIVE_IN and DRIVE_OUT (database names in the
# results folder), DRIVE_PINS (file of pin names, one a line), RCX_RULES.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DRIVE_IN) 5_route.sdc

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

set pin_file [open $::env(DRIVE_PINS)]
set pins [split [string trim [read $pin_file]] "\n"]
close $pin_file

set seen [dict create]
set changed 0
set kept 0
global_route -start_incremental
foreach name $pins {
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
  if {[regexp {^(SDF|DFF|ICG|fakeram|nx_tile)} $master]} {
    incr kept
    continue
  }
  set stronger [drive_stronger $master]
  if {$stronger eq "" || [catch {replace_cell $cell [get_lib_cells */$stronger]}]} {
    incr kept
    continue
  }
  incr changed
}
puts "drive_eco: $changed cells made stronger, $kept listed pins kept"
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0
set left [detailed_route_num_drvs]
puts "drive_eco: $left router violations left"
if {$left > 0} {
  utl::error FLW 961 "drive_eco: $left router violations left"
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_db $::env(RESULTS_DIR)/$::env(DRIVE_OUT).odb
write_spef $::env(RESULTS_DIR)/$::env(DRIVE_OUT).spef
