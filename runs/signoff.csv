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
pinner_oht,cell_area_um2,7423.42
pinner_oht,core_area_um2,23813.3
pinner_oht,die_area_um2,25173.5
pinner_oht,excepted_endpoints,680
pinner_oht,exceptions,5
pinner_oht,hold_slack_ns,0.011711
pinner_oht,install_interval_context_cycles,24.24
pinner_oht,max_delays_ns,10.909
pinner_oht,period_ns,0.909
pinner_oht,power_mw,52.7937
pinner_oht,setup_slack_ns,0.106498
pinner_oht,stdcell_power_mw,8.78896
pinner_oht,synth_cells,37633
pinner_oht,timed_endpoints,45196
pinner_oht,wire_length_um,421063
pinner_oht_1200,bench_bucket_full_templates,493
pinner_oht_1200,bench_churn_interval_cycles,11.43
pinner_oht_1200,bench_install_contexts,6
pinner_oht_1200,bench_install_interval_cycles,4.08
pinner_oht_1200,bench_install_interval_size1_cycles,4.08
pinner_oht_1200,bench_install_interval_size2_cycles,4.04
pinner_oht_1200,bench_install_interval_size4_cycles,4.06
pinner_oht_1200,bench_lookup_latency_cycles,4
pinner_oht_1200,bench_lookups_per_kcycle,1000
pinner_oht_1200,cell_area_um2,7423.42
pinner_oht_1200,core_area_um2,23813.3
pinner_oht_1200,die_area_um2,25173.5
pinner_oht_1200,excepted_endpoints,680
pinner_oht_1200,exceptions,5
pinner_oht_1200,hold_slack_ns,0.011711
pinner_oht_1200,install_interval_context_cycles,24.48
pinner_oht_1200,lookups_per_us,1200.48
pinner_oht_1200,max_delays_ns,10.833
pinner_oht_1200,period_ns,0.833
pinner_oht_1200,power_mw,55.4948
pinner_oht_1200,setup_slack_ns,0.030498
pinner_oht_1200,stdcell_power_mw,9.56619
pinner_oht_1200,synth_cells,37633
pinner_oht_1200,timed_endpoints,45196
pinner_oht_1200,wire_length_um,421063
pinner_oht_narrow,bench_bucket_full_templates,411
pinner_oht_narrow,bench_churn_interval_cycles,11.08
pinner_oht_narrow,bench_install_contexts,6
pinner_oht_narrow,bench_install_interval_cycles,4.04
pinner_oht_narrow,bench_install_interval_size1_cycles,4.04
pinner_oht_narrow,bench_install_interval_size2_cycles,4.02
pinner_oht_narrow,bench_install_interval_size4_cycles,4.02
pinner_oht_narrow,bench_lookup_latency_cycles,4
pinner_oht_narrow,bench_lookups_per_kcycle,1000
pinner_oht_narrow,cell_area_um2,7411.16
pinner_oht_narrow,core_area_um2,26043.3
pinner_oht_narrow,die_area_um2,27464.9
pinner_oht_narrow,excepted_endpoints,680
pinner_oht_narrow,exceptions,5
pinner_oht_narrow,hold_slack_ns,0.00943
pinner_oht_narrow,install_interval_context_cycles,24.24
pinner_oht_narrow,max_delays_ns,10.909
pinner_oht_narrow,period_ns,0.909
pinner_oht_narrow,power_mw,99.4557
pinner_oht_narrow,setup_slack_ns,0.099776
pinner_oht_narrow,stdcell_power_mw,9.16587
pinner_oht_narrow,synth_cells,37747
pinner_oht_narrow,timed_endpoints,45504
pinner_oht_narrow,wire_length_um,421816
pinner_oht_narrow_1200,bench_bucket_full_templates,493
pinner_oht_narrow_1200,bench_churn_interval_cycles,11.43
pinner_oht_narrow_1200,bench_install_contexts,6
pinner_oht_narrow_1200,bench_install_interval_cycles,4.08
pinner_oht_narrow_1200,bench_install_interval_size1_cycles,4.08
pinner_oht_narrow_1200,bench_install_interval_size2_cycles,4.04
pinner_oht_narrow_1200,bench_install_interval_size4_cycles,4.06
pinner_oht_narrow_1200,bench_lookup_latency_cycles,4
pinner_oht_narrow_1200,bench_lookups_per_kcycle,1000
pinner_oht_narrow_1200,cell_area_um2,7411.16
pinner_oht_narrow_1200,core_area_um2,26043.3
pinner_oht_narrow_1200,die_area_um2,27464.9
pinner_oht_narrow_1200,excepted_endpoints,680
pinner_oht_narrow_1200,exceptions,5
pinner_oht_narrow_1200,hold_slack_ns,0.00943
pinner_oht_narrow_1200,install_interval_context_cycles,24.48
pinner_oht_narrow_1200,lookups_per_us,1200.48
pinner_oht_narrow_1200,max_delays_ns,10.833
pinner_oht_narrow_1200,period_ns,0.833
pinner_oht_narrow_1200,power_mw,106.231
pinner_oht_narrow_1200,setup_slack_ns,0.023776
pinner_oht_narrow_1200,stdcell_power_mw,9.97738
pinner_oht_narrow_1200,synth_cells,37747
pinner_oht_narrow_1200,timed_endpoints,45504
pinner_oht_narrow_1200,wire_length_um,421816
