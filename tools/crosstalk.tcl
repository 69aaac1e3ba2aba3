set platform $::env(PLATFORM_DIR)
set level $::env(CROSSTALK_LEVEL)
set mode $::env(CROSSTALK_MODE)
set corner $::env(CROSSTALK_CORNER)
set check $::env(CROSSTALK_CHECK)
set table_path $::env(CROSSTALK_TABLE)
set sram_liberty $platform/lib/NLDM/fakeram_256x128.lib

set inputs [list $::env(CROSSTALK_DB) $::env(CROSSTALK_SPEF) $::env(CROSSTALK_SDC) {*}$::env(CROSSTALK_LIBERTY)]
if {$level eq "nx_cluster"} {
  lappend inputs $sram_liberty $::env(CROSSTALK_TILE_LIBERTY)
}
foreach path $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing input $path"
  }
}

# libraries of the corner
# The cells come first, so that they set the time unit in ps. The SRAM has one
# view for every corner, and the tile is timed by its view of this corner.
foreach library $::env(CROSSTALK_LIBERTY) {
  read_liberty $library
}
if {$level eq "nx_cluster"} {
  read_liberty $sram_liberty
  read_liberty $::env(CROSSTALK_TILE_LIBERTY)
}

read_db $::env(CROSSTALK_DB)
read_spef $::env(CROSSTALK_SPEF)

# mode constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(CROSSTALK_SDC)
set_propagated_clock [all_clocks]

# Coupling is read as sign-off finds it. The aim's fitted terms are left
# out of both readings, so that the plain reading is the sign-off's own
# (tables and extracted wires) and the difference is what neighbours do.
set_signoff_aim -coupling 2
set_signoff_parts -fitted_terms 0
set side [expr {$check eq "setup" ? "max" : "min"}]

# clock pins of registers, clock gates and blocks
set clock_pins [all_registers -clock_pins]
foreach cell [get_cells -quiet -filter "is_macro == 1 || ref_name =~ ICG*" *] {
  lappend clock_pins {*}[get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
}

# endpoint, slack, clocks, masters at both ends, and the driver of each net
proc path_fields {path} {
  set drivers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
      set name [get_full_name $pin]
      if {[lindex $drivers end] ne $name} {
        lappend drivers $name
      }
    }
  }
  set masters {}
  foreach end [list [get_property $path endpoint] [get_property $path startpoint]] {
    set cell [get_cells -quiet -of_objects $end]
    lappend masters [expr {[llength $cell] ? [get_property $cell ref_name] : "-"}]
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  list [get_full_name [get_property $path endpoint]] [number [get_property $path slack]] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] {*}$masters [join $drivers " "]
}

set sram_outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] \
  -filter "direction == output"]

proc number {value} {
  if {![string is double -strict $value]} {
    return -
  }
  format %.2f $value
}

set table [open $table_path.part w]
puts $table "crosstalk\t$level\t$mode\t$corner\t$check"
set lines 0
foreach {reading terms} {coupled 1 plain 0} {
  set_signoff_parts -crosstalk_terms $terms
  puts "reading $reading: worst $check slack [number [worst_slack -$side]] ps"

  # worst path of every endpoint, and of every endpoint behind an SRAM output
  set queries [list path {}]
  if {[llength $sram_outputs]} {
    lappend queries readback [list -through $sram_outputs]
  }
  foreach {kind through} $queries {
    set paths [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint {*}$through]
    foreach path $paths {
      puts $table [join [list $kind $reading {*}[path_fields $path]] \t]
      incr lines
    }
  }

  # arrival and slew of every clock pin as the aim reads them
  foreach pin $clock_pins {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $clocks]} continue
    puts $table [join [list clock $reading [get_full_name $pin] [join $clocks " "] \
      [number [get_property $pin arrival_max_rise]] [number [get_property $pin arrival_min_rise]] \
      [number [get_property $pin slew_${side}_rise]]] \t]
    incr lines
  }
}
set_signoff_parts -reset
set_signoff_parts -fitted_terms 0

# The table appears only once complete, so that a session that stops
# early leaves none.
puts $table "end $lines"
close $table
file rename -force $table_path.part $table_path

report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $::env(CROSSTALK_REPORT)
