set report_path $::env(SETTLE_REPORT)
set limit $::env(SETTLE_LIMIT)

source [file join [file dirname [info script]] flat_link.tcl]

# function mode with scan_en free
# Nothing from the port is cut here, and a change counts from the clock edge,
# so the worst setup path gives the time that a change needs before the next
# edge.
set ::clock_tree_built 1
set nx_scan_en_free 1
read_sdc $::env(NX_ROOT)/constraints/nx_cluster_func.sdc
set_propagated_clock [all_clocks]

proc worst_end {delay clock} {
  set ends [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    error "no $delay path from scan_en to a $clock register"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start [get_property [lindex [get_property $end points] 0] arrival]
  foreach figure [list $slack $start] {
    if {![string is double -strict $figure]} {
      error "$delay path from scan_en to $clock: not a number: $figure"
    }
  }
  list $slack $start [get_full_name [get_property $end endpoint]]
}

set period [get_property [get_clocks clk] period]
lassign [worst_end max clk] core_slack core_start core_end
lassign [worst_end max ring_clk] ring_slack ring_start ring_end
lassign [worst_end min clk] hold_slack hold_start hold_end

# Paths into the ring domain are read against the crossing bound, one core
# period without clock latency, so their time counts from the pin.
set core_settle [expr {$period - $core_slack}]
set ring_settle [expr {$period - $ring_slack - $ring_start}]

set report [open $report_path w]
puts $report "scan_en settle time, function mode, corner $::env(FLAT_CORNER), flat"
puts $report "tile copies: [join $tiles { }]"
puts $report ""
puts $report [format "%-28s %10s %10s  %s" check slack_ps need_ps endpoint]
puts $report [format "%-28s %10.1f %10.1f  %s" "setup, clk registers" $core_slack $core_settle $core_end]
puts $report [format "%-28s %10.1f %10.1f  %s" "setup, ring_clk registers" $ring_slack $ring_settle $ring_end]
puts $report [format "%-28s %10.1f %10s  %s" "hold, clk registers" $hold_slack - $hold_end]
puts $report ""
puts $report "need_ps: the time from a change at the clock edge (at the mean arrival) to the next edge"
puts $report "(clk), or from the pin to the register, setup included (ring_clk, without clock latency)"
puts $report "limit: $limit ps"
puts $report ""
close $report

report_checks -from [get_ports scan_en] -to [get_clocks clk] -path_delay max -fields {slew cap fanout} -digits 1 \
  >> $report_path
report_checks -from [get_ports scan_en] -to [get_clocks ring_clk] -path_delay max -fields {slew cap fanout} -digits 1 \
  >> $report_path
report_checks -from [get_ports scan_en] -to [get_clocks clk] -path_delay min -digits 1 >> $report_path

set verdict PASS
if {$core_settle > $limit || $ring_settle > $limit} {
  set verdict FAIL
}
set summary [open $::env(SETTLE_SUMMARY) w]
puts $summary [format "%s\t%.1f\t%.1f\t%.1f\t%s\t%s" $::env(FLAT_CORNER) $core_settle $ring_settle $hold_slack $limit \
  $verdict]
close $summary
puts [format "%s scan_en settle: clk %.1f ps, ring_clk %.1f ps, hold at the edge %.1f ps, limit %s ps" $verdict \
  $core_settle $ring_settle $hold_slack $limit]
if {$verdict ne "PASS"} {
  exit 1
}
