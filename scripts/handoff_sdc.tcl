set platform $::env(PLATFORM_DIR)
set top $::env(SDC_TOP)

foreach path [list $::env(SDC_NETLIST) $::env(SDC_SPEF) $::env(SDC_SOURCE) {*}$::env(SDC_LIBERTY)] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# slow corner, cells first for the time unit
foreach library $::env(SDC_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(SDC_NETLIST)
link_design $top
read_spef $::env(SDC_SPEF)

# The project's SDC is read as sign-off reads it, on the built tree, so that
# its port budgets resolve to the reference pins of this layout. write_sdc
# then gives plain commands without variables, procedures or sourced files.
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]
set before [list [worst_slack -max] [worst_slack -min]]
write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)

# Library names are those of the session's corner, so they are replaced by a
# wildcard to let the file serve every corner.
set channel [open $::env(SDC_OUT)]
set text [read $channel]
close $channel
regsub -all {\[get_lib_cells \{[^/\}]+/} $text "\[get_lib_cells \{*/" text
set channel [open $::env(SDC_OUT) w]
puts -nonewline $channel $text
close $channel

# the written file alone, on a design linked afresh, must time the same
link_design $top
read_spef $::env(SDC_SPEF)
read_sdc $::env(SDC_OUT)
set after [list [worst_slack -max] [worst_slack -min]]
foreach check {setup hold} old $before new $after {
  if {![string is double -strict $new] || abs($new - $old) > 0.05} {
    error "$check worst slack $old ps with the project's SDC, $new ps with the written one"
  }
}
puts "sdc [file tail $::env(SDC_OUT)]: setup [format %.1f [lindex $after 0]] ps, hold [format %.1f [lindex $after 1]] ps with either file"
