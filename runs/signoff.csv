name,figure,value
dce_lane,bench_cordic_stages,16
dce_lane,bench_read_latency_max,6
dce_lane,bench_read_latency_min,6
dce_lane,bench_tile_cycles,11857
dce_lane,cell_area_um2,4573.16
dce_lane,core_area_um2,7732.88
dce_lane,die_area_um2,12669.9
dce_lane,excepted_endpoints,0
dce_lane,exceptions,4
dce_lane,hold_slack_ns,0.006655
dce_lane,period_ns,0.941
dce_lane,power_mw,76.5296
dce_lane,setup_slack_ns,0.04142
dce_lane,synth_cells,23357
dce_lane,timed_endpoints,28268
dce_lane,wire_length_um,182419
