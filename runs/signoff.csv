name,figure,value
nx_cluster,bench_lane_evals_per_cycle,256
nx_cluster,bench_run_end_ns,231606
nx_cluster,bench_run_start_ns,230886
nx_cluster,cell_area_um2,2578.25
nx_cluster,core_area_um2,79915.6
nx_cluster,die_area_um2,80000
nx_cluster,excepted_endpoints,7384
nx_cluster,exceptions,17
nx_cluster,hold_slack_ns,0.007587
nx_cluster,max_delays_ns,0.943
nx_cluster,multicycles,1
nx_cluster,period_ns,0.943
nx_cluster,power_mw,82.7774
nx_cluster,setup_slack_ns,0.138755
nx_cluster,synth_cells,10027
nx_cluster,timed_endpoints,23830
nx_cluster,wire_length_um,423937
nx_tile,cell_area_um2,2021.58
nx_tile,core_area_um2,3369.8
nx_tile,die_area_um2,3625.24
nx_tile,excepted_endpoints,280
nx_tile,exceptions,10
nx_tile,hold_slack_ns,0.011214
nx_tile,max_delays_ns,0.943
nx_tile,period_ns,0.943
nx_tile,power_mw,6.05931
nx_tile,setup_slack_ns,0.040944
nx_tile,synth_cells,10161
nx_tile,timed_endpoints,10562
nx_tile,wire_length_um,151693
