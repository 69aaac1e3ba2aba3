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
set_input_delay {*}$core -min 0 $link_inputs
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
# Every path from clk to ring_clk ends on a synchronizer's first stage or on a
# ring register that a synchronized acknowledge enables, so only its delay is
# bounded, to one core period, and hold has no meaning across the two clocks.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks ring_clk]
# hold is not checked from clk to ring_clk, for the reason above
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Every path from ring_clk to clk ends on a synchronizer's first stage or on a
# core register that reads request data held stable until the acknowledge, so
# only its delay is bounded, to one core period, and hold is not checked.
set_max_delay -ignore_clock_latency 943 -from [get_clocks ring_clk] -to [get_clocks clk]
# hold is not checked from ring_clk to clk, for the reason above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
