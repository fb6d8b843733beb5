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
dla_lane,cell_area_um2,5835.25
dla_lane,core_area_um2,17904.7
dla_lane,die_area_um2,18385.7
dla_lane,excepted_endpoints,0
dla_lane,exceptions,4
dla_lane,hold_slack_ns,0.009071
dla_lane,period_ns,1
dla_lane,power_mw,36.9046
dla_lane,setup_slack_ns,0.010279
dla_lane,synth_cells,37884
dla_lane,timed_endpoints,15558
dla_lane,wire_length_um,468272
