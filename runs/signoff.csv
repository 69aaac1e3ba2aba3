name,figure,value
nx_cluster,bench_lane_evals_per_cycle,256
nx_cluster,bench_run_end_ns,231606
nx_cluster,bench_run_start_ns,230886
nx_cluster,cell_area_um2,2341.93
nx_cluster,core_area_um2,79915.6
nx_cluster,die_area_um2,80000
nx_cluster,excepted_endpoints,5560
nx_cluster,exceptions,16
nx_cluster,hold_slack_ns,0.009968
nx_cluster,max_delays_ns,0.943
nx_cluster,period_ns,0.943
nx_cluster,power_mw,84.5602
nx_cluster,setup_slack_ns,0.11357
nx_cluster,synth_cells,9184
nx_cluster,timed_endpoints,22236
nx_cluster,wire_length_um,509254
nx_tile,cell_area_um2,2015.25
nx_tile,core_area_um2,3369.8
nx_tile,die_area_um2,3625.24
nx_tile,excepted_endpoints,280
nx_tile,exceptions,10
nx_tile,hold_slack_ns,0.010999
nx_tile,max_delays_ns,0.943
nx_tile,period_ns,0.943
nx_tile,power_mw,6.0575
nx_tile,setup_slack_ns,0.040751
nx_tile,synth_cells,10163
nx_tile,timed_endpoints,10562
nx_tile,wire_length_um,132583
