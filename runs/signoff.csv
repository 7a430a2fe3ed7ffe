name,figure,value
mlp_lane,bench_cycles,2499
mlp_lane,bench_dfi_rate_pct,100
mlp_lane,bench_inphase_line_rate_pct,100
mlp_lane,bench_inphase_lo_line_rate_pct,100
mlp_lane,bench_line_rate_pct,100
mlp_lane,cell_area_um2,3732.07
mlp_lane,core_area_um2,6486.47
mlp_lane,die_area_um2,6841.29
mlp_lane,excepted_endpoints,2577
mlp_lane,exceptions,58
mlp_lane,hold_slack_ns,0.010622
mlp_lane,max_delays_ns,13.375
mlp_lane,period_ns,1
mlp_lane,power_mw,15.5237
mlp_lane,setup_slack_ns,0.014573
mlp_lane,synth_cells,18297
mlp_lane,timed_endpoints,35026
mlp_lane,wire_length_um,137924
mlp_top,bench_cycles,2499
mlp_top,bench_dfi_rate_pct,100
mlp_top,bench_inphase_line_rate_pct,100
mlp_top,bench_inphase_lo_line_rate_pct,100
mlp_top,bench_line_rate_pct,100
mlp_top,cell_area_um2,12944
mlp_top,core_area_um2,140017
mlp_top,die_area_um2,142678
mlp_top,excepted_endpoints,4124
mlp_top,exceptions,46
mlp_top,hold_slack_ns,0.010411
mlp_top,max_delays_ns,13.8333
mlp_top,period_ns,1
mlp_top,power_mw,312.347
mlp_top,setup_slack_ns,0.011736
mlp_top,synth_cells,44540
mlp_top,timed_endpoints,111172
mlp_top,wire_length_um,1.79803e+06
