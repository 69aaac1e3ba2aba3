# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# The abstract is written without drivers, because the timing model would
# otherwise count the clock driver into every arc.
if {![info exists nx_views] || !$nx_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# link ports
# The hop between tiles leaves 25% of the period on each side of the pin.
set link_inputs [get_ports {link_n_in[*] link_s_in[*] link_e_in[*] link_w_in[*]}]
set link_outputs [get_ports {link_n_out[*] link_s_out[*] link_e_out[*] link_w_out[*]}]
set_input_delay {*}$core -max [expr {0.75 * $clk_period}] $link_inputs
# Between tiles a link input is driven by another copy of this tile, whose
# fastest link output arrives 39.5 ps after the mean clock arrival at FF
# (run R11). The minimum is that figure rounded down to 35 ps, with the
# hop's wire left out. Flat timing across the hierarchy checks every hop,
# and the top's retiming registers at the cluster edge.
set_input_delay {*}$core -min 35 $link_inputs
set_output_delay {*}$core -max [expr {0.75 * $clk_period}] $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# schedule bus
set sched_inputs [get_ports {sched_valid sched_instr[*]}]
set_input_delay {*}$core -max [expr {0.5 * $clk_period}] $sched_inputs
set_input_delay {*}$core -min 0 $sched_inputs

# ring ports
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max [expr {0.55 * $ring_period}] $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max [expr {0.55 * $ring_period}] $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# resets and scan
set core_test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set ring_test_inputs [get_ports {ring_rst_n scan_ring_in}]
set_input_delay {*}$core -max [expr {0.6 * $clk_period}] $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_input_delay {*}$ring -max [expr {0.6 * $ring_period}] $ring_test_inputs
set_input_delay {*}$ring -min 0 $ring_test_inputs
set_output_delay {*}$core -max [expr {0.6 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$ring -max [expr {0.6 * $ring_period}] [get_ports scan_ring_out]
set_output_delay {*}$ring -min 0 [get_ports scan_ring_out]

# crossings between clk and ring_clk
# Only the wire delay of a crossing is bounded, to one core period, because
# hold has no meaning between the two clocks. The bounds name the first
# stages of nx_sync and the registers that nx_cross_send and nx_cross_recv
# hold through the handshake, so that any other path between the clocks is
# timed as a synchronous one and fails.
set crossing_bound 943
set ring_first_stages [get_cells -hierarchical {*u_ack_sync.meta* *u_core_reset_sync.meta*}]
set core_first_stages [get_cells -hierarchical *u_req_sync.meta*]
set response_registers [get_cells -hierarchical {*.ack_data* *.ack_refused*}]
set request_registers [get_cells -hierarchical *.req_data*]

# acknowledge level and core reset state into the first stages of their ring synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $ring_first_stages
# hold is not checked into a synchronizer's first stage
set_false_path -hold -from [get_clocks clk] -to $ring_first_stages
# The response and its outcome are held while the acknowledge is high, and
# only ring registers that the synchronized acknowledge enables capture them.
set_max_delay -ignore_clock_latency $crossing_bound -from $response_registers -to [get_clocks ring_clk]
# hold is not checked on the held response, for the reason above
set_false_path -hold -from $response_registers -to [get_clocks ring_clk]

# request level into the first stage of its core synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to $core_first_stages
# hold is not checked into a synchronizer's first stage
set_false_path -hold -from [get_clocks ring_clk] -to $core_first_stages
# The clear bit is held until the acknowledge falls, and the core reads it
# only on the start that the synchronized request gives.
set_max_delay -ignore_clock_latency $crossing_bound -from $request_registers -to [get_clocks clk]
# hold is not checked on the held request, for the reason above
set_false_path -hold -from $request_registers -to [get_clocks clk]
