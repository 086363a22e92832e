name,figure,value
cluster,bench_allreduce_cycles,22
cluster,bench_hop_cycles,5
cluster,bench_issue_cycles,768
cluster,bench_iteration_cycles,1112
cluster,bench_power_from_ns,6018
cluster,bench_power_to_ns,12007
cluster,bench_shift_from_ns,607
cluster,bench_shift_to_ns,2107
cluster,cell_area_um2,3850.56
cluster,core_area_um2,103658
cluster,die_area_um2,103658
cluster,excepted_endpoints,4783
cluster,exceptions,18
cluster,hold_slack_ns,0.009096
cluster,max_delays_ns,7.222
cluster,period_ns,1.111
cluster,power_mw,130.064
cluster,setup_slack_ns,0.046641
cluster,synth_cells,17818
cluster,timed_endpoints,56690
cluster,wire_length_um,552015
cluster-shift,power_mw,125.915
tile,bench_allreduce_cycles,22
tile,bench_hop_cycles,5
tile,bench_issue_cycles,768
tile,bench_iteration_cycles,1112
tile,bench_power_from_ns,6018
tile,bench_power_to_ns,12007
tile,bench_shift_from_ns,607
tile,bench_shift_to_ns,2107
tile,cell_area_um2,4050.35
tile,core_area_um2,9951.72
tile,die_area_um2,9951.72
tile,excepted_endpoints,0
tile,exceptions,6
tile,hold_slack_ns,0.007923
tile,period_ns,1.111
tile,power_mw,6.60595
tile,setup_slack_ns,0.057019
tile,synth_cells,20360
tile,timed_endpoints,36630
tile,wire_length_um,229404
tile-shift,power_mw,7.75524
