name,figure,value
cluster,bench_allreduce_cycles,22
cluster,bench_hop_cycles,5
cluster,bench_issue_cycles,768
cluster,bench_iteration_cycles,1112
cluster,bench_power_from_ns,6018
cluster,bench_power_to_ns,12007
cluster,bench_shift_from_ns,607
cluster,bench_shift_to_ns,2107
cluster,cell_area_um2,4925.72
cluster,core_area_um2,103658
cluster,die_area_um2,103658
cluster,excepted_endpoints,4803
cluster,exceptions,18
cluster,hold_slack_ns,0.005608
cluster,max_delays_ns,7.222
cluster,period_ns,1.111
cluster,power_mw,129.38
cluster,setup_slack_ns,0.039987
cluster,synth_cells,17927
cluster,timed_endpoints,56690
cluster,wire_length_um,582675
cluster-shift,power_mw,146.979
tile,bench_allreduce_cycles,22
tile,bench_hop_cycles,5
tile,bench_issue_cycles,768
tile,bench_iteration_cycles,1112
tile,bench_power_from_ns,6018
tile,bench_power_to_ns,12007
tile,bench_shift_from_ns,607
tile,bench_shift_to_ns,2107
tile,cell_area_um2,4118.65
tile,core_area_um2,9951.72
tile,die_area_um2,9951.72
tile,excepted_endpoints,0
tile,exceptions,6
tile,hold_slack_ns,0.006059
tile,period_ns,1.111
tile,power_mw,6.49889
tile,setup_slack_ns,0.067579
tile,synth_cells,20319
tile,timed_endpoints,36630
tile,wire_length_um,225810
tile-shift,power_mw,7.69745
