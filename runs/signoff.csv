name,figure,value
pinner_oht,bench_bucket_full_templates,411
pinner_oht,bench_churn_interval_cycles,11.08
pinner_oht,bench_install_contexts,6
pinner_oht,bench_install_interval_cycles,4.04
pinner_oht,bench_install_interval_size1_cycles,4.04
pinner_oht,bench_install_interval_size2_cycles,4.02
pinner_oht,bench_install_interval_size4_cycles,4.02
pinner_oht,bench_lookup_latency_cycles,4
pinner_oht,bench_lookups_per_kcycle,1000
pinner_oht,cell_area_um2,7356.79
pinner_oht,core_area_um2,23813.3
pinner_oht,die_area_um2,25173.5
pinner_oht,excepted_endpoints,680
pinner_oht,exceptions,5
pinner_oht,hold_slack_ns,0.011894
pinner_oht,install_interval_context_cycles,24.24
pinner_oht,max_delays_ns,10.909
pinner_oht,period_ns,0.909
pinner_oht,power_mw,52.8358
pinner_oht,setup_slack_ns,0.119937
pinner_oht,stdcell_power_mw,8.8345
pinner_oht,synth_cells,37308
pinner_oht,timed_endpoints,45196
pinner_oht,wire_length_um,415564
pinner_oht_1200,bench_bucket_full_templates,493
pinner_oht_1200,bench_churn_interval_cycles,11.43
pinner_oht_1200,bench_install_contexts,6
pinner_oht_1200,bench_install_interval_cycles,4.08
pinner_oht_1200,bench_install_interval_size1_cycles,4.08
pinner_oht_1200,bench_install_interval_size2_cycles,4.04
pinner_oht_1200,bench_install_interval_size4_cycles,4.06
pinner_oht_1200,bench_lookup_latency_cycles,4
pinner_oht_1200,bench_lookups_per_kcycle,1000
pinner_oht_1200,cell_area_um2,7356.79
pinner_oht_1200,core_area_um2,23813.3
pinner_oht_1200,die_area_um2,25173.5
pinner_oht_1200,excepted_endpoints,680
pinner_oht_1200,exceptions,5
pinner_oht_1200,hold_slack_ns,0.011894
pinner_oht_1200,install_interval_context_cycles,24.48
pinner_oht_1200,lookups_per_us,1200.48
pinner_oht_1200,max_delays_ns,10.833
pinner_oht_1200,period_ns,0.833
pinner_oht_1200,power_mw,55.5412
pinner_oht_1200,setup_slack_ns,0.043937
pinner_oht_1200,stdcell_power_mw,9.61643
pinner_oht_1200,synth_cells,37308
pinner_oht_1200,timed_endpoints,45196
pinner_oht_1200,wire_length_um,415564
pinner_oht_narrow,bench_bucket_full_templates,411
pinner_oht_narrow,bench_churn_interval_cycles,11.08
pinner_oht_narrow,bench_install_contexts,6
pinner_oht_narrow,bench_install_interval_cycles,4.04
pinner_oht_narrow,bench_install_interval_size1_cycles,4.04
pinner_oht_narrow,bench_install_interval_size2_cycles,4.02
pinner_oht_narrow,bench_install_interval_size4_cycles,4.02
pinner_oht_narrow,bench_lookup_latency_cycles,4
pinner_oht_narrow,bench_lookups_per_kcycle,1000
pinner_oht_narrow,cell_area_um2,7368.06
pinner_oht_narrow,core_area_um2,26043.3
pinner_oht_narrow,die_area_um2,27464.9
pinner_oht_narrow,excepted_endpoints,680
pinner_oht_narrow,exceptions,5
pinner_oht_narrow,hold_slack_ns,0.010482
pinner_oht_narrow,install_interval_context_cycles,24.24
pinner_oht_narrow,max_delays_ns,10.909
pinner_oht_narrow,period_ns,0.909
pinner_oht_narrow,power_mw,99.4405
pinner_oht_narrow,setup_slack_ns,0.10668
pinner_oht_narrow,stdcell_power_mw,9.15093
pinner_oht_narrow,synth_cells,37493
pinner_oht_narrow,timed_endpoints,45504
pinner_oht_narrow,wire_length_um,415138
pinner_oht_narrow_1200,bench_bucket_full_templates,493
pinner_oht_narrow_1200,bench_churn_interval_cycles,11.43
pinner_oht_narrow_1200,bench_install_contexts,6
pinner_oht_narrow_1200,bench_install_interval_cycles,4.08
pinner_oht_narrow_1200,bench_install_interval_size1_cycles,4.08
pinner_oht_narrow_1200,bench_install_interval_size2_cycles,4.04
pinner_oht_narrow_1200,bench_install_interval_size4_cycles,4.06
pinner_oht_narrow_1200,bench_lookup_latency_cycles,4
pinner_oht_narrow_1200,bench_lookups_per_kcycle,1000
pinner_oht_narrow_1200,cell_area_um2,7368.06
pinner_oht_narrow_1200,core_area_um2,26043.3
pinner_oht_narrow_1200,die_area_um2,27464.9
pinner_oht_narrow_1200,excepted_endpoints,680
pinner_oht_narrow_1200,exceptions,5
pinner_oht_narrow_1200,hold_slack_ns,0.010482
pinner_oht_narrow_1200,install_interval_context_cycles,24.48
pinner_oht_narrow_1200,lookups_per_us,1200.48
pinner_oht_narrow_1200,max_delays_ns,10.833
pinner_oht_narrow_1200,period_ns,0.833
pinner_oht_narrow_1200,power_mw,106.213
pinner_oht_narrow_1200,setup_slack_ns,0.03068
pinner_oht_narrow_1200,stdcell_power_mw,9.96023
pinner_oht_narrow_1200,synth_cells,37493
pinner_oht_narrow_1200,timed_endpoints,45504
pinner_oht_narrow_1200,wire_length_um,415138
