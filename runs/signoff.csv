name,figure,value
nx_tile,cell_area_um2,2060.82
nx_tile,core_area_um2,3123.69
nx_tile,die_area_um2,3369.8
nx_tile,excepted_endpoints,276
nx_tile,exceptions,6
nx_tile,hold_slack_ns,0.012699
nx_tile,max_delays_ns,0.943
nx_tile,period_ns,0.943
nx_tile,power_mw,7.43182
nx_tile,setup_slack_ns,0.001096
nx_tile,synth_cells,9953
nx_tile,timed_endpoints,10532
nx_tile,wire_length_um,135973
