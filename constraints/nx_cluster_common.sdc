set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the schedule SRAM has a typical view only, so it takes 10% on each side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
# the tile views are abstracts of a separately hardened block, so they take the same 10% as a single view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */nx_tile]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */nx_tile]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# boundary links
set link_inputs [get_ports {link_n*_in* link_s*_in* link_e*_in* link_w*_in*}]
set link_outputs [get_ports {link_n*_out* link_s*_out* link_e*_out* link_w*_out*}]
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# run request and clk scan chains
set core_inputs [get_ports {seq_run scan_in*}]
set core_outputs [get_ports {scan_out*}]
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_clock -max [expr {0.45 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max [expr {0.45 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# ring_clk scan chain
set_input_delay {*}$ring_clock -max [expr {0.40 * $ring_period}] [get_ports scan_ring_in]
set_input_delay {*}$ring_clock -min 0 [get_ports scan_ring_in]
set_output_delay {*}$ring_clock -max [expr {0.40 * $ring_period}] [get_ports scan_ring_out]
set_output_delay {*}$ring_clock -min 0 [get_ports scan_ring_out]

# schedule SRAM write data
# The fetch unit stages the word at the edge before the SRAM writes it, and
# the staged word never changes at a write edge (assertion write_data_held).
# scan_en holds the write enable low in shift, so the data pins hold to the
# edge before.
set_multicycle_path -hold 1 -to [get_pins {u_sched_*.u_ram/wd_in*}]

# clock domain crossings
# Only the wire delay of a crossing is bounded, to one function-mode core
# period in both modes, because hold has no meaning between the two clocks.
# The bounds name the first stages of nx_sync and the registers that
# nx_cross_send and nx_cross_recv hold through the handshake, so that any
# other path between the clocks is timed as a synchronous one and fails.
# In flat timing the same patterns also find the tiles' own crossings.
set crossing_bound 943
set ring_first_stages [get_cells -hierarchical {*u_ack_sync.meta* *u_core_reset_sync.meta*}]
set core_first_stages [get_cells -hierarchical *u_req_sync.meta*]
set response_registers [get_cells -hierarchical {*.ack_data* *.ack_refused*}]
set request_registers [get_cells -hierarchical *.req_data*]

# acknowledge and core reset levels into the first stages of their ring synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $ring_first_stages
# hold is not checked into a synchronizer's first stage
set_false_path -hold -from [get_clocks clk] -to $ring_first_stages
# The response and its outcome are held while the acknowledge is high, and
# only ring registers that the synchronized acknowledge enables capture them.
set_max_delay $crossing_bound -ignore_clock_latency -from $response_registers -to [get_clocks ring_clk]
# hold is not checked on the held response, for the reason above
set_false_path -hold -from $response_registers -to [get_clocks ring_clk]

# request level into the first stage of its core synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $core_first_stages
# hold is not checked into a synchronizer's first stage
set_false_path -hold -from [get_clocks ring_clk] -to $core_first_stages
# The request is held until the acknowledge falls, and the core reads it only
# after the synchronized request has started it.
set_max_delay $crossing_bound -ignore_clock_latency -from $request_registers -to [get_clocks clk]
# hold is not checked on the held request, for the reason above
set_false_path -hold -from $request_registers -to [get_clocks clk]
