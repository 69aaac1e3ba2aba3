# The chip-level hops of scripts/chip_links.tcl, timed under the router's
# sign-off aim with coupling on (CROSSTALK_TERMS 1) or left out (0).
# That script gives its constraints and then sets propagated clocks before it
# times a hop, so the aim is set right behind that call.
set crosstalk_terms $::env(CROSSTALK_TERMS)
rename set_propagated_clock crosstalk_propagated_clock
proc set_propagated_clock {args} {
  crosstalk_propagated_clock {*}$args
  set_signoff_aim -coupling 2
  set_signoff_parts -crosstalk_terms $::crosstalk_terms
  incr ::crosstalk_aims
}
set crosstalk_aims 0

source $::env(NX_ROOT)/scripts/chip_links.tcl

if {$crosstalk_aims != 1} {
  error "the aim was set $crosstalk_aims times, the hop script's structure has changed"
}
