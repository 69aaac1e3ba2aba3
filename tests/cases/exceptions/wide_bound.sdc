source [file join [file dirname [info script]] .. .. .. constraints nx_tile_func.sdc]

# planted: a bound on every path from the ring clock, inside ring_clk too
set_max_delay 943 -from [get_clocks ring_clk]
