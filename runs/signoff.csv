name,figure,value
nx_cluster,bench_lane_evals_per_cycle,256
nx_cluster,bench_run_end_ns,231606
nx_cluster,bench_run_start_ns,230886
nx_cluster,cell_area_um2,2492.89
nx_cluster,core_area_um2,79915.6
nx_cluster,die_area_um2,80000
nx_cluster,excepted_endpoints,7384
nx_cluster,exceptions,17
nx_cluster,hold_slack_ns,0.00986
nx_cluster,max_delays_ns,0.943
nx_cluster,multicycles,1
nx_cluster,period_ns,0.943
nx_cluster,power_mw,83.5952
nx_cluster,setup_slack_ns,0.118912
nx_cluster,synth_cells,10029
nx_cluster,timed_endpoints,23830
nx_cluster,wire_length_um,411517
nx_tile,cell_area_um2,2014.94
nx_tile,core_area_um2,3369.8
nx_tile,die_area_um2,3625.24
nx_tile,excepted_endpoints,280
nx_tile,exceptions,10
nx_tile,hold_slack_ns,0.009665
nx_tile,max_delays_ns,0.943
nx_tile,period_ns,0.943
nx_tile,power_mw,6.22358
nx_tile,setup_slack_ns,0.03928
nx_tile,synth_cells,10163
nx_tile,timed_endpoints,10562
nx_tile,wire_length_um,141712
