name,figure,value
quercus_utx,bench_lanes,6
quercus_utx,bench_start_latency_cycles,12
quercus_utx,bench_symbol_rate_mbd,3188.1
quercus_utx,cell_area_um2,7478.08
quercus_utx,core_area_um2,16376.3
quercus_utx,die_area_um2,17077.3
quercus_utx,excepted_endpoints,3238
quercus_utx,exceptions,16
quercus_utx,hold_slack_ns,0.007009
quercus_utx,max_delays_ns,10.941
quercus_utx,period_ns,0.941
quercus_utx,power_mw,45.9477
quercus_utx,setup_slack_ns,0.01074
quercus_utx,symbol_rate_margin_mbd,0.597
quercus_utx,synth_cells,48687
quercus_utx,timed_endpoints,24742
quercus_utx,wire_length_um,261061
quercus_utx_l8,bench_lanes,8
quercus_utx_l8,bench_start_latency_cycles,12
quercus_utx_l8,bench_symbol_rate_mbd,4250.8
quercus_utx_l8,cell_area_um2,9619.59
quercus_utx_l8,core_area_um2,19709.5
quercus_utx_l8,die_area_um2,20477.6
quercus_utx_l8,excepted_endpoints,3716
quercus_utx_l8,exceptions,16
quercus_utx_l8,hold_slack_ns,0.012876
quercus_utx_l8,max_delays_ns,10.941
quercus_utx_l8,period_ns,0.941
quercus_utx_l8,power_mw,49.1757
quercus_utx_l8,setup_slack_ns,0.029286
quercus_utx_l8,synth_cells,61757
quercus_utx_l8,timed_endpoints,30302
quercus_utx_l8,wire_length_um,349681
quercus_utx_l8_eco1,bench_full_scale_codes,4621
quercus_utx_l8_eco1,bench_lanes,8
quercus_utx_l8_eco1,bench_pending_edge_writes_refused,3
quercus_utx_l8_eco1,bench_pending_edge_writes_taken,21
quercus_utx_l8_eco1,bench_start_latency_cycles,12
quercus_utx_l8_eco1,bench_symbol_rate_mbd,4250.8
quercus_utx_l8_eco1,cell_area_um2,9683.29
quercus_utx_l8_eco1,core_area_um2,19709.5
quercus_utx_l8_eco1,die_area_um2,20477.6
quercus_utx_l8_eco1,excepted_endpoints,3748
quercus_utx_l8_eco1,exceptions,16
quercus_utx_l8_eco1,hold_slack_ns,0.012603
quercus_utx_l8_eco1,max_delays_ns,10.941
quercus_utx_l8_eco1,period_ns,0.941
quercus_utx_l8_eco1,power_mw,49.2788
quercus_utx_l8_eco1,setup_slack_ns,0.003421
quercus_utx_l8_eco1,synth_cells,62226
quercus_utx_l8_eco1,timed_endpoints,30370
quercus_utx_l8_eco1,wire_length_um,353042
quercus_utx_l8b,bench_full_scale_codes,4621
quercus_utx_l8b,bench_lanes,8
quercus_utx_l8b,bench_pending_edge_writes_refused,3
quercus_utx_l8b,bench_pending_edge_writes_taken,21
quercus_utx_l8b,bench_start_latency_cycles,12
quercus_utx_l8b,bench_symbol_rate_mbd,4250.8
quercus_utx_l8b,cell_area_um2,9523.61
quercus_utx_l8b,core_area_um2,19709.5
quercus_utx_l8b,die_area_um2,20477.6
quercus_utx_l8b,excepted_endpoints,3748
quercus_utx_l8b,exceptions,16
quercus_utx_l8b,hold_slack_ns,0.004022
quercus_utx_l8b,max_delays_ns,10.941
quercus_utx_l8b,period_ns,0.941
quercus_utx_l8b,power_mw,48.0487
quercus_utx_l8b,setup_slack_ns,0.006356
quercus_utx_l8b,synth_cells,62226
quercus_utx_l8b,timed_endpoints,30370
quercus_utx_l8b,wire_length_um,361180
