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
shs_part_1100,bench_hit_latency_cycles,13
shs_part_1100,bench_miss_added_cycles,6
shs_part_1100,bench_quads_per_1000_cycles,1000
shs_part_1100,cell_area_um2,5440.31
shs_part_1100,core_area_um2,15433.6
shs_part_1100,die_area_um2,15985.1
shs_part_1100,excepted_endpoints,0
shs_part_1100,exceptions,1
shs_part_1100,hold_slack_ns,0.016308
shs_part_1100,period_ns,0.909
shs_part_1100,power_mw,15.3307
shs_part_1100,setup_slack_ns,0.043033
shs_part_1100,synth_cells,28738
shs_part_1100,timed_endpoints,31126
shs_part_1100,wire_length_um,291187
shs_part_eco,bench_hit_latency_cycles,13
shs_part_eco,bench_miss_added_cycles,6
shs_part_eco,bench_quads_per_1000_cycles,1000
shs_part_eco,cell_area_um2,5514.61
shs_part_eco,core_area_um2,16075.4
shs_part_eco,die_area_um2,16638
shs_part_eco,eco_changed_cells,0
shs_part_eco,excepted_endpoints,0
shs_part_eco,exceptions,1
shs_part_eco,hold_slack_ns,0.01566
shs_part_eco,period_ns,1
shs_part_eco,power_mw,13.9431
shs_part_eco,setup_slack_ns,0.063969
shs_part_eco,synth_cells,28477
shs_part_eco,timed_endpoints,31126
shs_part_eco,wire_length_um,267139
shs_part_r11,bench_hit_latency_cycles,13
shs_part_r11,bench_miss_added_cycles,6
shs_part_r11,bench_quads_per_1000_cycles,1000
shs_part_r11,cell_area_um2,5182.87
shs_part_r11,core_area_um2,15433.6
shs_part_r11,die_area_um2,15985.1
shs_part_r11,excepted_endpoints,0
shs_part_r11,exceptions,1
shs_part_r11,hold_slack_ns,0.009938
shs_part_r11,period_ns,1
shs_part_r11,power_mw,14.1313
shs_part_r11,setup_slack_ns,0.06185
shs_part_r11,synth_cells,28477
shs_part_r11,timed_endpoints,31126
shs_part_r11,wire_length_um,287307
shs_part_r12,bench_hit_latency_cycles,13
shs_part_r12,bench_miss_added_cycles,6
shs_part_r12,bench_quads_per_1000_cycles,1000
shs_part_r12,cell_area_um2,5379.76
shs_part_r12,core_area_um2,15433.6
shs_part_r12,die_area_um2,15985.1
shs_part_r12,excepted_endpoints,0
shs_part_r12,exceptions,1
shs_part_r12,hold_slack_ns,0.008096
shs_part_r12,period_ns,1
shs_part_r12,power_mw,14.5854
shs_part_r12,setup_slack_ns,0.05361
shs_part_r12,synth_cells,28477
shs_part_r12,timed_endpoints,31126
shs_part_r12,wire_length_um,287400
shs_part_r12_eco,bench_hit_latency_cycles,13
shs_part_r12_eco,bench_miss_added_cycles,6
shs_part_r12_eco,bench_quads_per_1000_cycles,1000
shs_part_r12_eco,cell_area_um2,5379.76
shs_part_r12_eco,core_area_um2,15433.6
shs_part_r12_eco,die_area_um2,15985.1
shs_part_r12_eco,excepted_endpoints,0
shs_part_r12_eco,exceptions,1
shs_part_r12_eco,hold_slack_ns,0.008094
shs_part_r12_eco,period_ns,1
shs_part_r12_eco,power_mw,14.595
shs_part_r12_eco,setup_slack_ns,0.043488
shs_part_r12_eco,synth_cells,28440
shs_part_r12_eco,timed_endpoints,31126
shs_part_r12_eco,wire_length_um,291707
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
shs_top_1100,bench_hit_latency_cycles,13
shs_top_1100,bench_miss_added_cycles,6
shs_top_1100,bench_quads_per_1000_cycles,1000
shs_top_1100,cell_area_um2,5610.28
shs_top_1100,core_area_um2,169289
shs_top_1100,die_area_um2,169289
shs_top_1100,excepted_endpoints,920
shs_top_1100,exceptions,7
shs_top_1100,hold_slack_ns,0.011039
shs_top_1100,max_delays_ns,0.909
shs_top_1100,period_ns,0.909
shs_top_1100,power_mw,115.458
shs_top_1100,setup_slack_ns,0.017658
shs_top_1100,synth_cells,18788
shs_top_1100,timed_endpoints,41354
shs_top_1100,wire_length_um,1.15776e+06
shs_top_eco,bench_hit_latency_cycles,13
shs_top_eco,bench_miss_added_cycles,6
shs_top_eco,bench_quads_per_1000_cycles,1000
shs_top_eco,cell_area_um2,6665.82
shs_top_eco,core_area_um2,174178
shs_top_eco,die_area_um2,174178
shs_top_eco,eco_changed_cells,35
shs_top_eco,excepted_endpoints,920
shs_top_eco,exceptions,7
shs_top_eco,hold_slack_ns,0.017929
shs_top_eco,max_delays_ns,1
shs_top_eco,period_ns,1
shs_top_eco,power_mw,106.792
shs_top_eco,setup_slack_ns,0.013831
shs_top_eco,synth_cells,18736
shs_top_eco,timed_endpoints,41354
shs_top_eco,wire_length_um,1.19724e+06
shs_top_r11,bench_hit_latency_cycles,13
shs_top_r11,bench_miss_added_cycles,6
shs_top_r11,bench_quads_per_1000_cycles,1000
shs_top_r11,cell_area_um2,5392.19
shs_top_r11,core_area_um2,169289
shs_top_r11,die_area_um2,169289
shs_top_r11,excepted_endpoints,920
shs_top_r11,exceptions,7
shs_top_r11,hold_slack_ns,0.010225
shs_top_r11,max_delays_ns,1
shs_top_r11,period_ns,1
shs_top_r11,power_mw,106.058
shs_top_r11,setup_slack_ns,0.039183
shs_top_r11,synth_cells,18736
shs_top_r11,timed_endpoints,41354
shs_top_r11,wire_length_um,1.16293e+06
shs_top_r12,bench_hit_latency_cycles,13
shs_top_r12,bench_miss_added_cycles,6
shs_top_r12,bench_quads_per_1000_cycles,1000
shs_top_r12,cell_area_um2,5854.54
shs_top_r12,core_area_um2,169289
shs_top_r12,die_area_um2,169289
shs_top_r12,excepted_endpoints,920
shs_top_r12,exceptions,7
shs_top_r12,hold_slack_ns,0.011174
shs_top_r12,max_delays_ns,1
shs_top_r12,period_ns,1
shs_top_r12,power_mw,108.396
shs_top_r12,setup_slack_ns,0.038043
shs_top_r12,synth_cells,18736
shs_top_r12,timed_endpoints,41354
shs_top_r12,wire_length_um,1.13572e+06
shs_top_r12_eco,bench_hit_latency_cycles,13
shs_top_r12_eco,bench_miss_added_cycles,6
shs_top_r12_eco,bench_quads_per_1000_cycles,1000
shs_top_r12_eco,cell_area_um2,5854.54
shs_top_r12_eco,core_area_um2,169289
shs_top_r12_eco,die_area_um2,169289
shs_top_r12_eco,excepted_endpoints,920
shs_top_r12_eco,exceptions,7
shs_top_r12_eco,hold_slack_ns,0.011174
shs_top_r12_eco,max_delays_ns,1
shs_top_r12_eco,period_ns,1
shs_top_r12_eco,power_mw,108.437
shs_top_r12_eco,setup_slack_ns,0.038043
shs_top_r12_eco,synth_cells,18694
shs_top_r12_eco,timed_endpoints,41354
shs_top_r12_eco,wire_length_um,1.13747e+06
shs_top_r14,bench_hit_latency_cycles,13
shs_top_r14,bench_miss_added_cycles,6
shs_top_r14,bench_quads_per_1000_cycles,1000
shs_top_r14,cell_area_um2,5586.69
shs_top_r14,core_area_um2,169289
shs_top_r14,die_area_um2,169289
shs_top_r14,excepted_endpoints,918
shs_top_r14,exceptions,7
shs_top_r14,hold_slack_ns,0.0129
shs_top_r14,max_delays_ns,1
shs_top_r14,period_ns,1
shs_top_r14,power_mw,108.248
shs_top_r14,setup_slack_ns,0.027358
shs_top_r14,synth_cells,18626
shs_top_r14,timed_endpoints,41344
shs_top_r14,wire_length_um,1.17135e+06
shs_top_r14_1100,bench_hit_latency_cycles,13
shs_top_r14_1100,bench_miss_added_cycles,6
shs_top_r14_1100,bench_quads_per_1000_cycles,1000
shs_top_r14_1100,cell_area_um2,5721.82
shs_top_r14_1100,core_area_um2,169289
shs_top_r14_1100,die_area_um2,169289
shs_top_r14_1100,excepted_endpoints,918
shs_top_r14_1100,exceptions,7
shs_top_r14_1100,hold_slack_ns,0.009712
shs_top_r14_1100,max_delays_ns,0.909
shs_top_r14_1100,period_ns,0.909
shs_top_r14_1100,power_mw,114.966
shs_top_r14_1100,setup_slack_ns,0.001572
shs_top_r14_1100,synth_cells,18883
shs_top_r14_1100,timed_endpoints,41344
shs_top_r14_1100,wire_length_um,1.15024e+06
