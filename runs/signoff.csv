name,figure,value
dce_lane,bench_cordic_stages,16
dce_lane,bench_read_latency_max,6
dce_lane,bench_read_latency_min,6
dce_lane,bench_tile_cycles,11857
dce_lane,cell_area_um2,4562.32
dce_lane,core_area_um2,7732.88
dce_lane,die_area_um2,12669.9
dce_lane,excepted_endpoints,0
dce_lane,exceptions,4
dce_lane,hold_slack_ns,0.007385
dce_lane,period_ns,0.941
dce_lane,power_mw,76.5766
dce_lane,setup_slack_ns,0.043799
dce_lane,synth_cells,23357
dce_lane,timed_endpoints,28372
dce_lane,wire_length_um,180928
dce_lane_1188,bench_cordic_stages,16
dce_lane_1188,bench_read_latency_max,6
dce_lane_1188,bench_read_latency_min,6
dce_lane_1188,bench_tile_cycles,11857
dce_lane_1188,cell_area_um2,4616.58
dce_lane_1188,core_area_um2,7732.88
dce_lane_1188,die_area_um2,12669.9
dce_lane_1188,excepted_endpoints,0
dce_lane_1188,exceptions,4
dce_lane_1188,hold_slack_ns,0.00882
dce_lane_1188,period_ns,0.842
dce_lane_1188,power_mw,85.8199
dce_lane_1188,setup_slack_ns,0.03012
dce_lane_1188,synth_cells,23357
dce_lane_1188,timed_endpoints,28372
dce_lane_1188,wire_length_um,184392
dce_lane_c8,bench_cordic_stages,8
dce_lane_c8,bench_read_latency_max,6
dce_lane_c8,bench_read_latency_min,6
dce_lane_c8,bench_tile_cycles,13033
dce_lane_c8,cell_area_um2,4113.6
dce_lane_c8,core_area_um2,7289.5
dce_lane_c8,die_area_um2,12110.8
dce_lane_c8,excepted_endpoints,0
dce_lane_c8,exceptions,4
dce_lane_c8,hold_slack_ns,0.009034
dce_lane_c8,period_ns,0.941
dce_lane_c8,power_mw,74.3449
dce_lane_c8,setup_slack_ns,0.049102
dce_lane_c8,synth_cells,21530
dce_lane_c8,timed_endpoints,26240
dce_lane_c8,wire_length_um,172716
dce_lane_lp,bench_cordic_stages,16
dce_lane_lp,bench_read_latency_max,6
dce_lane_lp,bench_read_latency_min,6
dce_lane_lp,bench_tile_cycles,11857
dce_lane_lp,cell_area_um2,4480.4
dce_lane_lp,core_area_um2,7732.88
dce_lane_lp,die_area_um2,12669.9
dce_lane_lp,excepted_endpoints,0
dce_lane_lp,exceptions,4
dce_lane_lp,hold_slack_ns,0.010869
dce_lane_lp,period_ns,0.941
dce_lane_lp,power_mw,30.3573
dce_lane_lp,setup_slack_ns,0.039698
dce_lane_lp,synth_cells,23446
dce_lane_lp,timed_endpoints,27262
dce_lane_lp,wire_length_um,180841
handsaw_dce,bench_cordic_stages,16
handsaw_dce,bench_read_latency_max,6
handsaw_dce,bench_read_latency_min,6
handsaw_dce,bench_tile_cycles,11857
handsaw_dce,cell_area_um2,5239.18
handsaw_dce,core_area_um2,36541
handsaw_dce,die_area_um2,89639.6
handsaw_dce,excepted_endpoints,102
handsaw_dce,exceptions,12
handsaw_dce,hold_slack_ns,0.009465
handsaw_dce,max_delays_ns,7.823
handsaw_dce,period_ns,0.941
handsaw_dce,power_mw,359.166
handsaw_dce,read_latency_spread,0
handsaw_dce,setup_slack_ns,0.06409
handsaw_dce,synth_cells,21565
handsaw_dce,tile_cycle_margin,2143
handsaw_dce,timed_endpoints,35948
handsaw_dce,wire_length_um,856248
handsaw_dce_1188,bench_cordic_stages,16
handsaw_dce_1188,bench_read_latency_max,6
handsaw_dce_1188,bench_read_latency_min,6
handsaw_dce_1188,bench_tile_cycles,11857
handsaw_dce_1188,cell_area_um2,5309.83
handsaw_dce_1188,core_area_um2,36541
handsaw_dce_1188,die_area_um2,89639.6
handsaw_dce_1188,excepted_endpoints,104
handsaw_dce_1188,exceptions,12
handsaw_dce_1188,hold_slack_ns,0.007966
handsaw_dce_1188,max_delays_ns,7.526
handsaw_dce_1188,period_ns,0.842
handsaw_dce_1188,power_mw,402.996
handsaw_dce_1188,read_latency_spread,0
handsaw_dce_1188,setup_slack_ns,0.022126
handsaw_dce_1188,synth_cells,21722
handsaw_dce_1188,tile_cycle_margin,2143
handsaw_dce_1188,timed_endpoints,35972
handsaw_dce_1188,wire_length_um,876867
handsaw_dce_c8,bench_cordic_stages,8
handsaw_dce_c8,bench_read_latency_max,6
handsaw_dce_c8,bench_read_latency_min,6
handsaw_dce_c8,bench_tile_cycles,13033
handsaw_dce_c8,cell_area_um2,5273.53
handsaw_dce_c8,core_area_um2,35734.8
handsaw_dce_c8,die_area_um2,86545.1
handsaw_dce_c8,excepted_endpoints,104
handsaw_dce_c8,exceptions,12
handsaw_dce_c8,hold_slack_ns,0.008463
handsaw_dce_c8,max_delays_ns,7.823
handsaw_dce_c8,period_ns,0.941
handsaw_dce_c8,power_mw,350.754
handsaw_dce_c8,read_latency_spread,0
handsaw_dce_c8,setup_slack_ns,0.061629
handsaw_dce_c8,synth_cells,21559
handsaw_dce_c8,tile_cycle_margin,2967
handsaw_dce_c8,timed_endpoints,35972
handsaw_dce_c8,wire_length_um,859721
handsaw_dce_eco1,bench_cordic_stages,16
handsaw_dce_eco1,bench_read_latency_max,6
handsaw_dce_eco1,bench_read_latency_min,6
handsaw_dce_eco1,bench_tile_cycles,11857
handsaw_dce_eco1,cell_area_um2,5239.18
handsaw_dce_eco1,core_area_um2,36541
handsaw_dce_eco1,die_area_um2,89639.6
handsaw_dce_eco1,excepted_endpoints,104
handsaw_dce_eco1,exceptions,12
handsaw_dce_eco1,hold_slack_ns,0.009466
handsaw_dce_eco1,max_delays_ns,7.823
handsaw_dce_eco1,period_ns,0.941
handsaw_dce_eco1,power_mw,359.169
handsaw_dce_eco1,read_latency_spread,0
handsaw_dce_eco1,setup_slack_ns,0.063829
handsaw_dce_eco1,synth_cells,21485
handsaw_dce_eco1,tile_cycle_margin,2143
handsaw_dce_eco1,timed_endpoints,35960
handsaw_dce_eco1,wire_length_um,857397
handsaw_dce_lp,bench_cordic_stages,16
handsaw_dce_lp,bench_read_latency_max,6
handsaw_dce_lp,bench_read_latency_min,6
handsaw_dce_lp,bench_tile_cycles,11857
handsaw_dce_lp,cell_area_um2,5337.18
handsaw_dce_lp,core_area_um2,36541
handsaw_dce_lp,die_area_um2,89639.6
handsaw_dce_lp,excepted_endpoints,104
handsaw_dce_lp,exceptions,12
handsaw_dce_lp,hold_slack_ns,0.008367
handsaw_dce_lp,max_delays_ns,7.823
handsaw_dce_lp,period_ns,0.941
handsaw_dce_lp,power_mw,152.579
handsaw_dce_lp,read_latency_spread,0
handsaw_dce_lp,setup_slack_ns,0.05148
handsaw_dce_lp,synth_cells,21605
handsaw_dce_lp,tile_cycle_margin,2143
handsaw_dce_lp,timed_endpoints,33856
handsaw_dce_lp,wire_length_um,882473
