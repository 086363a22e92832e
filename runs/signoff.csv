name,figure,value
tile,bench_allreduce_cycles,22
tile,bench_hop_cycles,5
tile,bench_issue_cycles,768
tile,bench_iteration_cycles,1112
tile,bench_power_from_ns,6018
tile,bench_power_to_ns,12007
tile,bench_shift_from_ns,607
tile,bench_shift_to_ns,2107
tile,cell_area_um2,4149.02
tile,core_area_um2,9951.72
tile,die_area_um2,9951.72
tile,excepted_endpoints,0
tile,exceptions,6
tile,hold_slack_ns,0.005679
tile,period_ns,1.111
tile,power_mw,6.76802
tile,setup_slack_ns,0.05484
tile,synth_cells,20423
tile,timed_endpoints,36630
tile,wire_length_um,224691
