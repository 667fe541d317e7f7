name,figure,value
quercus_utx,bench_lanes,6
quercus_utx,bench_start_latency_cycles,12
quercus_utx,bench_symbol_rate_mbd,3188.1
quercus_utx,cell_area_um2,7477.19
quercus_utx,core_area_um2,16376.3
quercus_utx,die_area_um2,17077.3
quercus_utx,excepted_endpoints,3198
quercus_utx,exceptions,16
quercus_utx,hold_slack_ns,0.01075
quercus_utx,max_delays_ns,10.941
quercus_utx,period_ns,0.941
quercus_utx,power_mw,45.999
quercus_utx,setup_slack_ns,0.030895
quercus_utx,symbol_rate_margin_mbd,0.597
quercus_utx,synth_cells,48773
quercus_utx,timed_endpoints,24742
quercus_utx,wire_length_um,261129
quercus_utx_l8,bench_lanes,8
quercus_utx_l8,bench_start_latency_cycles,12
quercus_utx_l8,bench_symbol_rate_mbd,4250.8
quercus_utx_l8,cell_area_um2,9597.81
quercus_utx_l8,core_area_um2,19709.5
quercus_utx_l8,die_area_um2,20477.6
quercus_utx_l8,excepted_endpoints,3676
quercus_utx_l8,exceptions,16
quercus_utx_l8,hold_slack_ns,0.010075
quercus_utx_l8,max_delays_ns,10.941
quercus_utx_l8,period_ns,0.941
quercus_utx_l8,power_mw,49.1876
quercus_utx_l8,setup_slack_ns,0.024651
quercus_utx_l8,synth_cells,61612
quercus_utx_l8,timed_endpoints,30234
quercus_utx_l8,wire_length_um,355806
quercus_utx_l8_eco1,bench_full_scale_codes,4621
quercus_utx_l8_eco1,bench_lanes,8
quercus_utx_l8_eco1,bench_pending_edge_writes_refused,3
quercus_utx_l8_eco1,bench_pending_edge_writes_taken,21
quercus_utx_l8_eco1,bench_start_latency_cycles,12
quercus_utx_l8_eco1,bench_symbol_rate_mbd,4250.8
quercus_utx_l8_eco1,cell_area_um2,9661
quercus_utx_l8_eco1,core_area_um2,19709.5
quercus_utx_l8_eco1,die_area_um2,20477.6
quercus_utx_l8_eco1,excepted_endpoints,3708
quercus_utx_l8_eco1,exceptions,16
quercus_utx_l8_eco1,hold_slack_ns,0.010261
quercus_utx_l8_eco1,max_delays_ns,10.941
quercus_utx_l8_eco1,period_ns,0.941
quercus_utx_l8_eco1,power_mw,49.2913
quercus_utx_l8_eco1,setup_slack_ns,0.02352
quercus_utx_l8_eco1,synth_cells,62033
quercus_utx_l8_eco1,timed_endpoints,30302
quercus_utx_l8_eco1,wire_length_um,359201
quercus_utx_l8b,bench_full_scale_codes,4621
quercus_utx_l8b,bench_lanes,8
quercus_utx_l8b,bench_pending_edge_writes_refused,3
quercus_utx_l8b,bench_pending_edge_writes_taken,21
quercus_utx_l8b,bench_start_latency_cycles,12
quercus_utx_l8b,bench_symbol_rate_mbd,4250.8
quercus_utx_l8b,cell_area_um2,9472.6
quercus_utx_l8b,core_area_um2,19709.5
quercus_utx_l8b,die_area_um2,20477.6
quercus_utx_l8b,excepted_endpoints,3708
quercus_utx_l8b,exceptions,16
quercus_utx_l8b,hold_slack_ns,0.004087
quercus_utx_l8b,max_delays_ns,10.941
quercus_utx_l8b,period_ns,0.941
quercus_utx_l8b,power_mw,47.88
quercus_utx_l8b,setup_slack_ns,0.00477
quercus_utx_l8b,synth_cells,62033
quercus_utx_l8b,timed_endpoints,30302
quercus_utx_l8b,wire_length_um,365532
