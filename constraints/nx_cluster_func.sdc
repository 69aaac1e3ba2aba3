set core_period 943
set ring_period 8000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# scan enable
# Synthesis, the layout flow and the timing models set nx_scan_en_free, so
# that the shift paths get hold repair at the core period as well.
set scan_en_free [expr {[info exists nx_scan_en_free] && $nx_scan_en_free}]
if {!$scan_en_free} {
  # scan_en is 0 in function mode
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] nx_cluster_common.sdc]

if {$scan_en_free} {
  # scan_en is static in each mode and has no budget at the core period. A
  # change counts from the clock edge, so that the timing models' arcs and the
  # settle report give the time it needs before the next edge. The layout
  # flow cuts its paths.
  set_input_delay {*}$core_clock 0 [get_ports scan_en]
  # Paths into the ring domain are read as a delay from the port, as a
  # crossing is, and not for hold.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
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
