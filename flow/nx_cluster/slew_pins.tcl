# drivers of the nets whose slew comes near its limit, after the crosstalk cures
set inputs [list $::env(SLEW_DB) $::env(SLEW_SPEF) $::env(SLEW_SDC) $::env(SLEW_SRAM_LIBERTY) \
  $::env(SLEW_TILE_LIBERTY) {*}$::env(SLEW_LIBERTY)]
foreach path $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing input $path"
  }
}

# libraries of the slow corner, cells first for the time unit in ps
foreach library $::env(SLEW_LIBERTY) {
  read_liberty $library
}
read_liberty $::env(SLEW_SRAM_LIBERTY)
read_liberty $::env(SLEW_TILE_LIBERTY)
read_db $::env(SLEW_DB)
read_spef $::env(SLEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# The router's extraction may read below the sign-off's, so every pin over
# 90% of the cells' 320 ps limit is listed.
set_max_transition [expr {0.9 * 320.0}] [current_design]
set report $::env(SLEW_REPORT)
report_check_types -max_slew -violators > $report

set drivers {}
set over 0
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
    continue
  }
  incr over
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name $driver] 1
  }
}
close $file

set out [open $::env(SLEW_PINS) w]
foreach name [dict keys $drivers] {
  puts $out $name
}
close $out
puts "slew_pins: $over pins over [expr {0.9 * 320.0}] ps, [dict size $drivers] drivers listed"
