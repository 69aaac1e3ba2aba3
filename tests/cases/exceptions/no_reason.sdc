source [file join [file dirname [info script]] .. .. .. constraints nx_tile_func.sdc]

set_false_path -hold -to [get_cells -hierarchical *.holding*]
