set core_period 10000
set ring_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# shift mode holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# rst_n is held inactive during shift, so no synchronizer or reset pipeline disturbs the chains.
set_case_analysis 1 [get_ports rst_n]
# ring_rst_n is held inactive during shift for the same reason
set_case_analysis 1 [get_ports ring_rst_n]

source [file join [file dirname [info script]] nx_cluster_common.sdc]
