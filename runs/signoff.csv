name,figure,value
dla_lane,bench_add_cycles_256,262
dla_lane,bench_add_cycles_per_entry,1
dla_lane,bench_add_latency_cycles,7
dla_lane,bench_align_cycles_per_entry,20
dla_lane,bench_cmp_cycles_per_entry,1
dla_lane,bench_cycles,6067
dla_lane,bench_div_cycles_per_entry,77
dla_lane,bench_mod_cycles_per_entry,77
dla_lane,bench_mul_cycles_per_entry,20
dla_lane,bench_mulr_cycles_per_entry,75
dla_lane,bench_rescale_cycles_per_entry,41
dla_lane,bench_sub_cycles_per_entry,1
dla_lane,cell_area_um2,5843.42
dla_lane,core_area_um2,17904.7
dla_lane,die_area_um2,18385.7
dla_lane,excepted_endpoints,0
dla_lane,exceptions,4
dla_lane,hold_slack_ns,0.00992
dla_lane,period_ns,1
dla_lane,power_mw,36.9667
dla_lane,setup_slack_ns,0.012201
dla_lane,synth_cells,37884
dla_lane,timed_endpoints,15558
dla_lane,wire_length_um,467165
dla_lane_rev1,bench_add_cycles_256,262
dla_lane_rev1,bench_add_cycles_per_entry,1
dla_lane_rev1,bench_add_latency_cycles,7
dla_lane_rev1,bench_align_cycles_per_entry,20
dla_lane_rev1,bench_cmp_cycles_per_entry,1
dla_lane_rev1,bench_cycles,6067
dla_lane_rev1,bench_div_cycles_per_entry,77
dla_lane_rev1,bench_mod_cycles_per_entry,77
dla_lane_rev1,bench_mul_cycles_per_entry,20
dla_lane_rev1,bench_mulr_cycles_per_entry,75
dla_lane_rev1,bench_rescale_cycles_per_entry,41
dla_lane_rev1,bench_sub_cycles_per_entry,1
dla_lane_rev1,cell_area_um2,5843.49
dla_lane_rev1,core_area_um2,17904.7
dla_lane_rev1,die_area_um2,18385.7
dla_lane_rev1,excepted_endpoints,0
dla_lane_rev1,exceptions,4
dla_lane_rev1,hold_slack_ns,0.009462
dla_lane_rev1,period_ns,1
dla_lane_rev1,power_mw,36.9671
dla_lane_rev1,setup_slack_ns,0.012186
dla_lane_rev1,synth_cells,38007
dla_lane_rev1,timed_endpoints,15558
dla_lane_rev1,wire_length_um,467291
leery_dla,bench_add_rows_per_cycle,7.73
leery_dla,bench_div_cycles_per_row,86
leery_dla,bench_mulr_cycles_per_row,86
leery_dla,cell_area_um2,5661.52
leery_dla,core_area_um2,200572
leery_dla,die_area_um2,201510
leery_dla,excepted_endpoints,568
leery_dla,exceptions,18
leery_dla,hold_slack_ns,0.006536
leery_dla,max_delays_ns,3.5
leery_dla,period_ns,1
leery_dla,power_mw,306.237
leery_dla,setup_slack_ns,0.038495
leery_dla,synth_cells,18095
leery_dla,timed_endpoints,35603
leery_dla,wire_length_um,639379
leery_dla_rev1,bench_add_rows_per_cycle,7.73
leery_dla_rev1,bench_div_cycles_per_row,86
leery_dla_rev1,bench_mulr_cycles_per_row,86
leery_dla_rev1,cell_area_um2,5662.27
leery_dla_rev1,core_area_um2,200572
leery_dla_rev1,die_area_um2,201510
leery_dla_rev1,excepted_endpoints,568
leery_dla_rev1,exceptions,18
leery_dla_rev1,hold_slack_ns,0.006158
leery_dla_rev1,max_delays_ns,3.5
leery_dla_rev1,period_ns,1
leery_dla_rev1,power_mw,306.241
leery_dla_rev1,setup_slack_ns,0.037839
leery_dla_rev1,synth_cells,18153
leery_dla_rev1,timed_endpoints,35607
leery_dla_rev1,wire_length_um,639728
leery_dla_rev2,bench_add_rows_per_cycle,7.73
leery_dla_rev2,bench_div_cycles_per_row,86
leery_dla_rev2,bench_mulr_cycles_per_row,86
leery_dla_rev2,cell_area_um2,5698.72
leery_dla_rev2,core_area_um2,200572
leery_dla_rev2,die_area_um2,201510
leery_dla_rev2,excepted_endpoints,696
leery_dla_rev2,exceptions,18
leery_dla_rev2,hold_slack_ns,0.006473
leery_dla_rev2,max_delays_ns,3.5
leery_dla_rev2,period_ns,1
leery_dla_rev2,power_mw,306.312
leery_dla_rev2,setup_slack_ns,0.038613
leery_dla_rev2,synth_cells,20023
leery_dla_rev2,timed_endpoints,35803
leery_dla_rev2,wire_length_um,648272
