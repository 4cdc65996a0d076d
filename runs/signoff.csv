name,figure,value
malmesbury_oc,bench_fma_rate,0.774
malmesbury_oc,bench_fma_rate_two,0.515
malmesbury_oc,bench_issue_to_dispatch_cycles,5
malmesbury_oc,bench_peak_rate,1
malmesbury_oc,bench_single_bank_dest_rate,1
malmesbury_oc,bench_workload_window_end_ns,4558.5
malmesbury_oc,bench_workload_window_start_ns,1846.5
malmesbury_oc,bench_writeback_to_capture_cycles,3
malmesbury_oc,cell_area_um2,13991.6
malmesbury_oc,core_area_um2,25983.7
malmesbury_oc,die_area_um2,57552.6
malmesbury_oc,excepted_endpoints,188
malmesbury_oc,exceptions,26
malmesbury_oc,hold_slack_ns,0.009246
malmesbury_oc,max_delays_ns,15.6779
malmesbury_oc,period_ns,0.6779
malmesbury_oc,power_mw,231.155
malmesbury_oc,setup_slack_ns,0.010392
malmesbury_oc,synth_cells,64967
malmesbury_oc,timed_endpoints,82060
malmesbury_oc,wire_length_um,1.0662e+06
malmesbury_oc-eco,bench_fma_rate,0.774
malmesbury_oc-eco,bench_fma_rate_two,0.515
malmesbury_oc-eco,bench_issue_to_dispatch_cycles,5
malmesbury_oc-eco,bench_peak_rate,1
malmesbury_oc-eco,bench_single_bank_dest_rate,1
malmesbury_oc-eco,bench_workload_window_end_ns,4558.5
malmesbury_oc-eco,bench_workload_window_start_ns,1846.5
malmesbury_oc-eco,bench_writeback_to_capture_cycles,3
malmesbury_oc-eco,cell_area_um2,14223.7
malmesbury_oc-eco,core_area_um2,25983.7
malmesbury_oc-eco,die_area_um2,57552.6
malmesbury_oc-eco,excepted_endpoints,188
malmesbury_oc-eco,exceptions,26
malmesbury_oc-eco,hold_slack_ns,0.003349
malmesbury_oc-eco,max_delays_ns,15.6779
malmesbury_oc-eco,period_ns,0.6779
malmesbury_oc-eco,power_mw,232.365
malmesbury_oc-eco,setup_slack_ns,-0.050461
malmesbury_oc-eco,synth_cells,65316
malmesbury_oc-eco,timed_endpoints,82588
malmesbury_oc-eco,wire_length_um,1.09928e+06
