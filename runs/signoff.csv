name,figure,value
shs_part,bench_hit_latency_cycles,13
shs_part,bench_miss_added_cycles,6
shs_part,bench_quads_per_1000_cycles,1000
shs_part,cell_area_um2,5514.61
shs_part,core_area_um2,16075.4
shs_part,die_area_um2,16638
shs_part,excepted_endpoints,0
shs_part,exceptions,1
shs_part,hold_slack_ns,0.014773
shs_part,period_ns,1
shs_part,power_mw,13.9204
shs_part,setup_slack_ns,0.068215
shs_part,synth_cells,28477
shs_part,timed_endpoints,31126
shs_part,wire_length_um,267139
shs_top,bench_hit_latency_cycles,13
shs_top,bench_miss_added_cycles,6
shs_top,bench_quads_per_1000_cycles,1000
shs_top,cell_area_um2,6664.97
shs_top,core_area_um2,174178
shs_top,die_area_um2,174178
shs_top,excepted_endpoints,920
shs_top,exceptions,7
shs_top,hold_slack_ns,0.015892
shs_top,max_delays_ns,1
shs_top,period_ns,1
shs_top,power_mw,106.323
shs_top,setup_slack_ns,0.014139
shs_top,synth_cells,18736
shs_top,timed_endpoints,41354
shs_top,wire_length_um,1.19847e+06
