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
