source [file join [file dirname [info script]] .. .. .. constraints nx_cluster_func.sdc]

# planted: the SRAM address held to the edge before, as the write data is, although every read uses it
set_multicycle_path -hold 1 -to [get_pins {u_sched_*.u_ram/addr_in*}]
