set core_period 943
set ring_period 8000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# scan enable
# The layout flow sets nx_scan_en_free and times scan_en as a core input
# instead, so that the shift paths get hold repair at the core period as well.
set scan_en_free [expr {[info exists nx_scan_en_free] && $nx_scan_en_free}]
if {!$scan_en_free} {
  # scan_en is 0 in function mode
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] nx_cluster_common.sdc]

if {$scan_en_free} {
  set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
  # Its loads in the ring domain are bounded like a crossing, because the port holds one value in both modes.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
  # hold is not checked from scan_en into the ring domain
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# asynchronous resets
# rst_n enters a two-stage synchronizer, so only the wire delay to its first stage is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# hold is not checked into the first synchronizer stage
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n enters its own two-stage synchronizer in the ring domain, bounded for the same reason.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# hold is not checked into the first synchronizer stage
set_false_path -hold -from [get_ports ring_rst_n]
