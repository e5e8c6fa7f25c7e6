name,figure,value
anhinga_sdi,bench_marker_latency_cycles,7
anhinga_sdi,bench_symbols_per_cycle,1
anhinga_sdi,cell_area_um2,240544
anhinga_sdi,core_area_um2,4.00348e+06
anhinga_sdi,die_area_um2,4.02676e+06
anhinga_sdi,excepted_endpoints,1834
anhinga_sdi,exceptions,11
anhinga_sdi,hold_slack_ns,0.046081
anhinga_sdi,marker_latency_spread_cycles,0
anhinga_sdi,max_delays_ns,6
anhinga_sdi,period_ns,13.333
anhinga_sdi,power_mw,65.3252
anhinga_sdi,setup_slack_ns,1.27338
anhinga_sdi,synth_cells,12410
anhinga_sdi,timed_endpoints,25727
anhinga_sdi,wire_length_um,1.32775e+06
anhinga_sdi_100mhz,bench_marker_latency_cycles,7
anhinga_sdi_100mhz,bench_symbols_per_cycle,1
anhinga_sdi_100mhz,cell_area_um2,251263
anhinga_sdi_100mhz,core_area_um2,4.00348e+06
anhinga_sdi_100mhz,die_area_um2,4.02676e+06
anhinga_sdi_100mhz,excepted_endpoints,1882
anhinga_sdi_100mhz,exceptions,11
anhinga_sdi_100mhz,hold_slack_ns,0.048626
anhinga_sdi_100mhz,marker_latency_spread_cycles,0
anhinga_sdi_100mhz,max_delays_ns,6
anhinga_sdi_100mhz,period_ns,10
anhinga_sdi_100mhz,power_mw,89.0388
anhinga_sdi_100mhz,setup_slack_ns,0.431491
anhinga_sdi_100mhz,synth_cells,13438
anhinga_sdi_100mhz,timed_endpoints,25877
anhinga_sdi_100mhz,wire_length_um,1.43284e+06
anhinga_sdi_100mhz_2_2,bench_marker_latency_cycles,7
anhinga_sdi_100mhz_2_2,bench_symbols_per_cycle,1
anhinga_sdi_100mhz_2_2,cell_area_um2,248010
anhinga_sdi_100mhz_2_2,core_area_um2,4.00348e+06
anhinga_sdi_100mhz_2_2,die_area_um2,4.02676e+06
anhinga_sdi_100mhz_2_2,excepted_endpoints,1882
anhinga_sdi_100mhz_2_2,exceptions,11
anhinga_sdi_100mhz_2_2,hold_slack_ns,0.046682
anhinga_sdi_100mhz_2_2,marker_latency_spread_cycles,0
anhinga_sdi_100mhz_2_2,max_delays_ns,6
anhinga_sdi_100mhz_2_2,period_ns,10
anhinga_sdi_100mhz_2_2,power_mw,87.9338
anhinga_sdi_100mhz_2_2,setup_slack_ns,0.482668
anhinga_sdi_100mhz_2_2,synth_cells,13438
anhinga_sdi_100mhz_2_2,timed_endpoints,25877
anhinga_sdi_100mhz_2_2,wire_length_um,1.43112e+06
anhinga_sdi_100mhz_2_3,bench_marker_latency_cycles,7
anhinga_sdi_100mhz_2_3,bench_symbols_per_cycle,1
anhinga_sdi_100mhz_2_3,cell_area_um2,249811
anhinga_sdi_100mhz_2_3,core_area_um2,4.00348e+06
anhinga_sdi_100mhz_2_3,die_area_um2,4.02676e+06
anhinga_sdi_100mhz_2_3,excepted_endpoints,1882
anhinga_sdi_100mhz_2_3,exceptions,11
anhinga_sdi_100mhz_2_3,hold_slack_ns,0.045959
anhinga_sdi_100mhz_2_3,marker_latency_spread_cycles,0
anhinga_sdi_100mhz_2_3,max_delays_ns,6
anhinga_sdi_100mhz_2_3,period_ns,10
anhinga_sdi_100mhz_2_3,power_mw,87.9514
anhinga_sdi_100mhz_2_3,setup_slack_ns,0.609092
anhinga_sdi_100mhz_2_3,synth_cells,13438
anhinga_sdi_100mhz_2_3,timed_endpoints,25877
anhinga_sdi_100mhz_2_3,wire_length_um,1.43888e+06
anhinga_sdi_100mhz_2_4,bench_marker_latency_cycles,7
anhinga_sdi_100mhz_2_4,bench_symbols_per_cycle,1
anhinga_sdi_100mhz_2_4,cell_area_um2,250351
anhinga_sdi_100mhz_2_4,core_area_um2,4.00348e+06
anhinga_sdi_100mhz_2_4,die_area_um2,4.02676e+06
anhinga_sdi_100mhz_2_4,excepted_endpoints,1882
anhinga_sdi_100mhz_2_4,exceptions,11
anhinga_sdi_100mhz_2_4,hold_slack_ns,0.045959
anhinga_sdi_100mhz_2_4,marker_latency_spread_cycles,0
anhinga_sdi_100mhz_2_4,max_delays_ns,6
anhinga_sdi_100mhz_2_4,period_ns,10
anhinga_sdi_100mhz_2_4,power_mw,88.0233
anhinga_sdi_100mhz_2_4,setup_slack_ns,0.609092
anhinga_sdi_100mhz_2_4,synth_cells,13506
anhinga_sdi_100mhz_2_4,timed_endpoints,25937
anhinga_sdi_100mhz_2_4,wire_length_um,1.44125e+06
anhinga_sdi_1_1,bench_marker_latency_cycles,7
anhinga_sdi_1_1,bench_symbols_per_cycle,1
anhinga_sdi_1_1,cell_area_um2,244339
anhinga_sdi_1_1,core_area_um2,4.00348e+06
anhinga_sdi_1_1,die_area_um2,4.02676e+06
anhinga_sdi_1_1,excepted_endpoints,1874
anhinga_sdi_1_1,exceptions,11
anhinga_sdi_1_1,hold_slack_ns,0.047671
anhinga_sdi_1_1,marker_latency_spread_cycles,0
anhinga_sdi_1_1,max_delays_ns,6
anhinga_sdi_1_1,period_ns,13.333
anhinga_sdi_1_1,power_mw,65.5978
anhinga_sdi_1_1,setup_slack_ns,1.27042
anhinga_sdi_1_1,synth_cells,12463
anhinga_sdi_1_1,timed_endpoints,25867
anhinga_sdi_1_1,wire_length_um,1.34205e+06
anhinga_sdi_1_2,bench_marker_latency_cycles,7
anhinga_sdi_1_2,bench_symbols_per_cycle,1
anhinga_sdi_1_2,cell_area_um2,244339
anhinga_sdi_1_2,core_area_um2,4.00348e+06
anhinga_sdi_1_2,die_area_um2,4.02676e+06
anhinga_sdi_1_2,excepted_endpoints,1882
anhinga_sdi_1_2,exceptions,11
anhinga_sdi_1_2,hold_slack_ns,0.047784
anhinga_sdi_1_2,marker_latency_spread_cycles,0
anhinga_sdi_1_2,max_delays_ns,6
anhinga_sdi_1_2,period_ns,13.333
anhinga_sdi_1_2,power_mw,65.6002
anhinga_sdi_1_2,setup_slack_ns,0.86775
anhinga_sdi_1_2,synth_cells,12481
anhinga_sdi_1_2,timed_endpoints,25877
anhinga_sdi_1_2,wire_length_um,1.34376e+06
anhinga_sdi_1_3,bench_marker_latency_cycles,7
anhinga_sdi_1_3,bench_symbols_per_cycle,1
anhinga_sdi_1_3,cell_area_um2,244887
anhinga_sdi_1_3,core_area_um2,4.00348e+06
anhinga_sdi_1_3,die_area_um2,4.02676e+06
anhinga_sdi_1_3,excepted_endpoints,1882
anhinga_sdi_1_3,exceptions,11
anhinga_sdi_1_3,hold_slack_ns,0.047433
anhinga_sdi_1_3,marker_latency_spread_cycles,0
anhinga_sdi_1_3,max_delays_ns,6
anhinga_sdi_1_3,period_ns,13.333
anhinga_sdi_1_3,power_mw,65.6535
anhinga_sdi_1_3,setup_slack_ns,0.869578
anhinga_sdi_1_3,synth_cells,12535
anhinga_sdi_1_3,timed_endpoints,25937
anhinga_sdi_1_3,wire_length_um,1.34612e+06
anhinga_sdi_revb,bench_marker_latency_cycles,7
anhinga_sdi_revb,bench_symbols_per_cycle,1
anhinga_sdi_revb,cell_area_um2,240544
anhinga_sdi_revb,core_area_um2,3.92604e+06
anhinga_sdi_revb,die_area_um2,3.94917e+06
anhinga_sdi_revb,excepted_endpoints,1834
anhinga_sdi_revb,exceptions,11
anhinga_sdi_revb,hold_slack_ns,0.0461
anhinga_sdi_revb,marker_latency_spread_cycles,0
anhinga_sdi_revb,max_delays_ns,6
anhinga_sdi_revb,period_ns,13.333
anhinga_sdi_revb,power_mw,65.3215
anhinga_sdi_revb,setup_slack_ns,1.27312
anhinga_sdi_revb,synth_cells,12410
anhinga_sdi_revb,timed_endpoints,25727
anhinga_sdi_revb,wire_length_um,1.32579e+06
anhinga_sdi_revb_100mhz,bench_marker_latency_cycles,7
anhinga_sdi_revb_100mhz,bench_symbols_per_cycle,1
anhinga_sdi_revb_100mhz,cell_area_um2,251286
anhinga_sdi_revb_100mhz,core_area_um2,3.92604e+06
anhinga_sdi_revb_100mhz,die_area_um2,3.94917e+06
anhinga_sdi_revb_100mhz,excepted_endpoints,1882
anhinga_sdi_revb_100mhz,exceptions,11
anhinga_sdi_revb_100mhz,hold_slack_ns,0.046608
anhinga_sdi_revb_100mhz,marker_latency_spread_cycles,0
anhinga_sdi_revb_100mhz,max_delays_ns,6
anhinga_sdi_revb_100mhz,period_ns,10
anhinga_sdi_revb_100mhz,power_mw,89.1753
anhinga_sdi_revb_100mhz,setup_slack_ns,0.431177
anhinga_sdi_revb_100mhz,synth_cells,13438
anhinga_sdi_revb_100mhz,timed_endpoints,25877
anhinga_sdi_revb_100mhz,wire_length_um,1.4441e+06
anhinga_sdi_revb_100mhz_2_2,bench_marker_latency_cycles,7
anhinga_sdi_revb_100mhz_2_2,bench_symbols_per_cycle,1
anhinga_sdi_revb_100mhz_2_2,cell_area_um2,250226
anhinga_sdi_revb_100mhz_2_2,core_area_um2,3.92604e+06
anhinga_sdi_revb_100mhz_2_2,die_area_um2,3.94917e+06
anhinga_sdi_revb_100mhz_2_2,excepted_endpoints,1882
anhinga_sdi_revb_100mhz_2_2,exceptions,11
anhinga_sdi_revb_100mhz_2_2,hold_slack_ns,0.041787
anhinga_sdi_revb_100mhz_2_2,marker_latency_spread_cycles,0
anhinga_sdi_revb_100mhz_2_2,max_delays_ns,6
anhinga_sdi_revb_100mhz_2_2,period_ns,10
anhinga_sdi_revb_100mhz_2_2,power_mw,88.1139
anhinga_sdi_revb_100mhz_2_2,setup_slack_ns,0.632211
anhinga_sdi_revb_100mhz_2_2,synth_cells,13438
anhinga_sdi_revb_100mhz_2_2,timed_endpoints,25877
anhinga_sdi_revb_100mhz_2_2,wire_length_um,1.44717e+06
anhinga_sdi_revb_100mhz_2_3,bench_marker_latency_cycles,7
anhinga_sdi_revb_100mhz_2_3,bench_symbols_per_cycle,1
anhinga_sdi_revb_100mhz_2_3,cell_area_um2,250502
anhinga_sdi_revb_100mhz_2_3,core_area_um2,3.92604e+06
anhinga_sdi_revb_100mhz_2_3,die_area_um2,3.94917e+06
anhinga_sdi_revb_100mhz_2_3,excepted_endpoints,1882
anhinga_sdi_revb_100mhz_2_3,exceptions,11
anhinga_sdi_revb_100mhz_2_3,hold_slack_ns,0.047922
anhinga_sdi_revb_100mhz_2_3,marker_latency_spread_cycles,0
anhinga_sdi_revb_100mhz_2_3,max_delays_ns,6
anhinga_sdi_revb_100mhz_2_3,period_ns,10
anhinga_sdi_revb_100mhz_2_3,power_mw,88.0951
anhinga_sdi_revb_100mhz_2_3,setup_slack_ns,0.602512
anhinga_sdi_revb_100mhz_2_3,synth_cells,13438
anhinga_sdi_revb_100mhz_2_3,timed_endpoints,25877
anhinga_sdi_revb_100mhz_2_3,wire_length_um,1.45264e+06
anhinga_sdi_revb_100mhz_2_4,bench_marker_latency_cycles,7
anhinga_sdi_revb_100mhz_2_4,bench_symbols_per_cycle,1
anhinga_sdi_revb_100mhz_2_4,cell_area_um2,251050
anhinga_sdi_revb_100mhz_2_4,core_area_um2,3.92604e+06
anhinga_sdi_revb_100mhz_2_4,die_area_um2,3.94917e+06
anhinga_sdi_revb_100mhz_2_4,excepted_endpoints,1882
anhinga_sdi_revb_100mhz_2_4,exceptions,11
anhinga_sdi_revb_100mhz_2_4,hold_slack_ns,0.047478
anhinga_sdi_revb_100mhz_2_4,marker_latency_spread_cycles,0
anhinga_sdi_revb_100mhz_2_4,max_delays_ns,6
anhinga_sdi_revb_100mhz_2_4,period_ns,10
anhinga_sdi_revb_100mhz_2_4,power_mw,88.1686
anhinga_sdi_revb_100mhz_2_4,setup_slack_ns,0.602512
anhinga_sdi_revb_100mhz_2_4,synth_cells,13506
anhinga_sdi_revb_100mhz_2_4,timed_endpoints,25937
anhinga_sdi_revb_100mhz_2_4,wire_length_um,1.4553e+06
anhinga_sdi_revb_1_1,bench_marker_latency_cycles,7
anhinga_sdi_revb_1_1,bench_symbols_per_cycle,1
anhinga_sdi_revb_1_1,cell_area_um2,244339
anhinga_sdi_revb_1_1,core_area_um2,3.92604e+06
anhinga_sdi_revb_1_1,die_area_um2,3.94917e+06
anhinga_sdi_revb_1_1,excepted_endpoints,1874
anhinga_sdi_revb_1_1,exceptions,11
anhinga_sdi_revb_1_1,hold_slack_ns,0.047708
anhinga_sdi_revb_1_1,marker_latency_spread_cycles,0
anhinga_sdi_revb_1_1,max_delays_ns,6
anhinga_sdi_revb_1_1,period_ns,13.333
anhinga_sdi_revb_1_1,power_mw,65.5941
anhinga_sdi_revb_1_1,setup_slack_ns,1.27019
anhinga_sdi_revb_1_1,synth_cells,12463
anhinga_sdi_revb_1_1,timed_endpoints,25867
anhinga_sdi_revb_1_1,wire_length_um,1.33997e+06
anhinga_sdi_revb_1_2,bench_marker_latency_cycles,7
anhinga_sdi_revb_1_2,bench_symbols_per_cycle,1
anhinga_sdi_revb_1_2,cell_area_um2,244339
anhinga_sdi_revb_1_2,core_area_um2,3.92604e+06
anhinga_sdi_revb_1_2,die_area_um2,3.94917e+06
anhinga_sdi_revb_1_2,excepted_endpoints,1882
anhinga_sdi_revb_1_2,exceptions,11
anhinga_sdi_revb_1_2,hold_slack_ns,0.047822
anhinga_sdi_revb_1_2,marker_latency_spread_cycles,0
anhinga_sdi_revb_1_2,max_delays_ns,6
anhinga_sdi_revb_1_2,period_ns,13.333
anhinga_sdi_revb_1_2,power_mw,65.5971
anhinga_sdi_revb_1_2,setup_slack_ns,0.880052
anhinga_sdi_revb_1_2,synth_cells,12481
anhinga_sdi_revb_1_2,timed_endpoints,25877
anhinga_sdi_revb_1_2,wire_length_um,1.3417e+06
anhinga_sdi_revb_1_3,bench_marker_latency_cycles,7
anhinga_sdi_revb_1_3,bench_symbols_per_cycle,1
anhinga_sdi_revb_1_3,cell_area_um2,244899
anhinga_sdi_revb_1_3,core_area_um2,3.92604e+06
anhinga_sdi_revb_1_3,die_area_um2,3.94917e+06
anhinga_sdi_revb_1_3,excepted_endpoints,1882
anhinga_sdi_revb_1_3,exceptions,11
anhinga_sdi_revb_1_3,hold_slack_ns,0.047486
anhinga_sdi_revb_1_3,marker_latency_spread_cycles,0
anhinga_sdi_revb_1_3,max_delays_ns,6
anhinga_sdi_revb_1_3,period_ns,13.333
anhinga_sdi_revb_1_3,power_mw,65.6515
anhinga_sdi_revb_1_3,setup_slack_ns,0.879454
anhinga_sdi_revb_1_3,synth_cells,12535
anhinga_sdi_revb_1_3,timed_endpoints,25937
anhinga_sdi_revb_1_3,wire_length_um,1.34404e+06
