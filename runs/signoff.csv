name,figure,value
pinner_oht,bench_bucket_full_templates,411
pinner_oht,bench_churn_interval_cycles,32.05
pinner_oht,bench_install_contexts,6
pinner_oht,bench_install_interval_cycles,4.04
pinner_oht,bench_install_interval_size1_cycles,4.04
pinner_oht,bench_install_interval_size2_cycles,4.02
pinner_oht,bench_install_interval_size4_cycles,4.02
pinner_oht,bench_lookup_latency_cycles,4
pinner_oht,bench_lookups_per_kcycle,1000
pinner_oht,cell_area_um2,7410.72
pinner_oht,core_area_um2,28403.6
pinner_oht,die_area_um2,29887.5
pinner_oht,excepted_endpoints,680
pinner_oht,exceptions,5
pinner_oht,hold_slack_ns,0.013585
pinner_oht,install_interval_context_cycles,24.24
pinner_oht,max_delays_ns,10.909
pinner_oht,period_ns,0.909
pinner_oht,power_mw,55.5227
pinner_oht,setup_slack_ns,0.036223
pinner_oht,synth_cells,37998
pinner_oht,timed_endpoints,45052
pinner_oht,wire_length_um,410143
pinner_oht_r12,bench_bucket_full_templates,411
pinner_oht_r12,bench_churn_interval_cycles,32.05
pinner_oht_r12,bench_install_contexts,6
pinner_oht_r12,bench_install_interval_cycles,4.04
pinner_oht_r12,bench_install_interval_size1_cycles,4.04
pinner_oht_r12,bench_install_interval_size2_cycles,4.02
pinner_oht_r12,bench_install_interval_size4_cycles,4.02
pinner_oht_r12,bench_lookup_latency_cycles,4
pinner_oht_r12,bench_lookups_per_kcycle,1000
pinner_oht_r12,cell_area_um2,7410.72
pinner_oht_r12,core_area_um2,28403.6
pinner_oht_r12,die_area_um2,29887.5
pinner_oht_r12,excepted_endpoints,680
pinner_oht_r12,exceptions,5
pinner_oht_r12,hold_slack_ns,0.013585
pinner_oht_r12,install_interval_context_cycles,24.24
pinner_oht_r12,max_delays_ns,10.909
pinner_oht_r12,period_ns,0.909
pinner_oht_r12,power_mw,55.5237
pinner_oht_r12,setup_slack_ns,0.036223
pinner_oht_r12,synth_cells,38024
pinner_oht_r12,timed_endpoints,45054
pinner_oht_r12,wire_length_um,410485
