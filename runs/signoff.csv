name,figure,value
cocoon_rts,bench_cycles_per_sample,8
cocoon_rts,bench_echo_end_ns,609453
cocoon_rts,bench_echo_start_ns,365371
cocoon_rts,bench_latency_spread_cycles,0
cocoon_rts,bench_pad_to_pad_cycles,115
cocoon_rts,cell_area_um2,543852
cocoon_rts,core_area_um2,2.52564e+06
cocoon_rts,die_area_um2,5.43616e+06
cocoon_rts,excepted_endpoints,548
cocoon_rts,exceptions,36
cocoon_rts,hold_slack_ns,0.074233
cocoon_rts,max_delays_ns,8
cocoon_rts,multicycles,3
cocoon_rts,period_ns,11.4286
cocoon_rts,power_mw,59.9085
cocoon_rts,setup_slack_ns,0.741847
cocoon_rts,synth_cells,28877
cocoon_rts,timed_endpoints,13785
cocoon_rts,wire_length_um,2.20241e+06
cocoon_rts-eco,bench_cycles_per_sample,8
cocoon_rts-eco,bench_echo_end_ns,609453
cocoon_rts-eco,bench_echo_start_ns,365371
cocoon_rts-eco,bench_latency_spread_cycles,0
cocoon_rts-eco,bench_pad_to_pad_cycles,115
cocoon_rts-eco,cell_area_um2,543852
cocoon_rts-eco,core_area_um2,2.52564e+06
cocoon_rts-eco,die_area_um2,5.43616e+06
cocoon_rts-eco,excepted_endpoints,548
cocoon_rts-eco,exceptions,36
cocoon_rts-eco,hold_slack_ns,0.074233
cocoon_rts-eco,max_delays_ns,8
cocoon_rts-eco,multicycles,3
cocoon_rts-eco,period_ns,11.4286
cocoon_rts-eco,power_mw,59.9077
cocoon_rts-eco,setup_slack_ns,0.742036
cocoon_rts-eco,synth_cells,28877
cocoon_rts-eco,timed_endpoints,13785
cocoon_rts-eco,wire_length_um,2.20008e+06
cocoon_rts40,bench_cycles_per_sample,8
cocoon_rts40,bench_echo_end_ns,714116
cocoon_rts40,bench_echo_start_ns,443960
cocoon_rts40,bench_latency_spread_cycles,0
cocoon_rts40,bench_pad_to_pad_cycles,115
cocoon_rts40,cell_area_um2,696846
cocoon_rts40,core_area_um2,2.83477e+06
cocoon_rts40,core_power_mw,30.4851
cocoon_rts40,die_area_um2,5.8776e+06
cocoon_rts40,excepted_endpoints,542
cocoon_rts40,exceptions,36
cocoon_rts40,hold_slack_ns,0.045724
cocoon_rts40,max_delays_ns,8
cocoon_rts40,multicycles,3
cocoon_rts40,period_ns,11.4286
cocoon_rts40,power_mw,52.4346
cocoon_rts40,setup_slack_ns,0
cocoon_rts40,synth_cells,35364
cocoon_rts40,timed_endpoints,18741
cocoon_rts40,wire_length_um,2.79532e+06
cocoon_rts40-100,bench_cycles_per_sample,8
cocoon_rts40-100,bench_echo_end_ns,769930
cocoon_rts40-100,bench_echo_start_ns,429500
cocoon_rts40-100,bench_latency_spread_cycles,0
cocoon_rts40-100,bench_pad_to_pad_cycles,115
cocoon_rts40-100,cell_area_um2,696624
cocoon_rts40-100,core_area_um2,2.83477e+06
cocoon_rts40-100,core_power_mw,34.3919
cocoon_rts40-100,die_area_um2,5.8776e+06
cocoon_rts40-100,excepted_endpoints,528
cocoon_rts40-100,exceptions,36
cocoon_rts40-100,hold_slack_ns,0.044008
cocoon_rts40-100,max_delays_ns,25
cocoon_rts40-100,multicycles,3
cocoon_rts40-100,period_ns,10
cocoon_rts40-100,power_mw,56.2832
cocoon_rts40-100,setup_slack_ns,0
cocoon_rts40-100,synth_cells,35288
cocoon_rts40-100,timed_endpoints,18736
cocoon_rts40-100,wire_length_um,2.81937e+06
cocoon_rts40-eco,bench_cycles_per_sample,8
cocoon_rts40-eco,bench_echo_end_ns,714116
cocoon_rts40-eco,bench_echo_start_ns,443960
cocoon_rts40-eco,bench_latency_spread_cycles,0
cocoon_rts40-eco,bench_pad_to_pad_cycles,115
cocoon_rts40-eco,cell_area_um2,696846
cocoon_rts40-eco,core_area_um2,2.83477e+06
cocoon_rts40-eco,core_power_mw,30.4897
cocoon_rts40-eco,die_area_um2,5.8776e+06
cocoon_rts40-eco,excepted_endpoints,542
cocoon_rts40-eco,exceptions,36
cocoon_rts40-eco,hold_slack_ns,0.056009
cocoon_rts40-eco,max_delays_ns,8
cocoon_rts40-eco,multicycles,3
cocoon_rts40-eco,period_ns,11.4286
cocoon_rts40-eco,power_mw,52.4392
cocoon_rts40-eco,setup_slack_ns,0
cocoon_rts40-eco,synth_cells,35354
cocoon_rts40-eco,timed_endpoints,18745
cocoon_rts40-eco,wire_length_um,2.79451e+06
