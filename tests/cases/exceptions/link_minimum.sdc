# planted: the link inputs' minimum delay raised to 200 ps, past the fastest link output
rename set_input_delay planted_set_input_delay
proc set_input_delay {args} {
  set ports [lindex $args end]
  if {"-min" in $args && [string match link_* [get_full_name [lindex $ports 0]]]} {
    lset args end-1 200
  }
  uplevel 1 [list planted_set_input_delay {*}$args]
}

source [file join [file dirname [info script]] .. .. .. constraints nx_tile_func.sdc]

rename set_input_delay {}
rename planted_set_input_delay set_input_delay
