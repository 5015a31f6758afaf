name,figure,value
mysid_builder,bench_beats_per_cycle,1
mysid_builder,bench_latency_cycles,11
mysid_builder,cell_area_um2,8740.36
mysid_builder,core_area_um2,32201.7
mysid_builder,die_area_um2,32813.9
mysid_builder,excepted_endpoints,0
mysid_builder,exceptions,2
mysid_builder,hold_slack_ns,0.013768
mysid_builder,period_ns,0.941
mysid_builder,power_mw,52.4799
mysid_builder,setup_slack_ns,0.032263
mysid_builder,synth_cells,38834
mysid_builder,timed_endpoints,60487
mysid_builder,wire_length_um,724904
mysid_builder_b0,bench_beats_per_cycle,1
mysid_builder_b0,bench_latency_cycles,11
mysid_builder_b0,cell_area_um2,8741.18
mysid_builder_b0,core_area_um2,32201.7
mysid_builder_b0,die_area_um2,32813.9
mysid_builder_b0,eco_share,0.000564887
mysid_builder_b0,excepted_endpoints,0
mysid_builder_b0,exceptions,2
mysid_builder_b0,hold_slack_ns,0.008768
mysid_builder_b0,period_ns,0.941
mysid_builder_b0,power_mw,52.4799
mysid_builder_b0,setup_slack_ns,0.030804
mysid_builder_b0,synth_cells,38834
mysid_builder_b0,timed_endpoints,60487
mysid_builder_b0,wire_length_um,724768
mysid_engine,bench_descriptors_per_cycle,1
mysid_engine,cell_area_um2,2489.91
mysid_engine,core_area_um2,10968.6
mysid_engine,die_area_um2,11322.1
mysid_engine,excepted_endpoints,0
mysid_engine,exceptions,2
mysid_engine,hold_slack_ns,0.0092
mysid_engine,period_ns,0.941
mysid_engine,power_mw,28.0145
mysid_engine,setup_slack_ns,0.064328
mysid_engine,synth_cells,13135
mysid_engine,timed_endpoints,14843
mysid_engine,wire_length_um,143634
mysid_engine_b0,bench_descriptors_per_cycle,1
mysid_engine_b0,cell_area_um2,2490.05
mysid_engine_b0,core_area_um2,10968.6
mysid_engine_b0,die_area_um2,11322.1
mysid_engine_b0,eco_share,0.000227648
mysid_engine_b0,excepted_endpoints,0
mysid_engine_b0,exceptions,2
mysid_engine_b0,hold_slack_ns,0.004199
mysid_engine_b0,period_ns,0.941
mysid_engine_b0,power_mw,28.0145
mysid_engine_b0,setup_slack_ns,0.062634
mysid_engine_b0,synth_cells,13135
mysid_engine_b0,timed_endpoints,14843
mysid_engine_b0,wire_length_um,143635
mysid_engine_c0,bench_banks_121_descriptors_per_cycle,0.762
mysid_engine_c0,bench_dense_descriptors_per_cycle,1
mysid_engine_c0,bench_descriptors_per_cycle,1
mysid_engine_c0,bench_four_in_bank_descriptors_per_cycle,0.625
mysid_engine_c0,bench_single_descriptors_per_cycle,1
mysid_engine_c0,bench_sparse_descriptors_per_cycle,1
mysid_engine_c0,bench_streaming_descriptors_per_cycle,0.922
mysid_engine_c0,bench_three_in_bank_descriptors_per_cycle,1
mysid_engine_c0,bench_two_banks_descriptors_per_cycle,1
mysid_engine_c0,cell_area_um2,3078.96
mysid_engine_c0,core_area_um2,10968.6
mysid_engine_c0,die_area_um2,11322.1
mysid_engine_c0,excepted_endpoints,0
mysid_engine_c0,exceptions,2
mysid_engine_c0,hold_slack_ns,0.00899
mysid_engine_c0,period_ns,0.941
mysid_engine_c0,power_mw,28.4369
mysid_engine_c0,setup_slack_ns,0.016275
mysid_engine_c0,synth_cells,15154
mysid_engine_c0,timed_endpoints,15186
mysid_engine_c0,wire_length_um,188486
mysid_tg,bench_mac_gbps,544.1
mysid_tg,cell_area_um2,4337.43
mysid_tg,core_area_um2,94246.1
mysid_tg,die_area_um2,95895.7
mysid_tg,excepted_endpoints,25483
mysid_tg,exceptions,11
mysid_tg,hold_slack_ns,0.011343
mysid_tg,max_delays_ns,10.941
mysid_tg,period_ns,0.941
mysid_tg,power_mw,169.519
mysid_tg,setup_slack_ns,0.035115
mysid_tg,synth_cells,14283
mysid_tg,timed_endpoints,41593
mysid_tg,wire_length_um,223524
mysid_tg_b0,bench_mac_gbps,544.1
mysid_tg_b0,cell_area_um2,4337.43
mysid_tg_b0,core_area_um2,94246.1
mysid_tg_b0,die_area_um2,95895.7
mysid_tg_b0,eco_share,0
mysid_tg_b0,excepted_endpoints,25483
mysid_tg_b0,exceptions,11
mysid_tg_b0,hold_slack_ns,0.006343
mysid_tg_b0,max_delays_ns,10.941
mysid_tg_b0,period_ns,0.941
mysid_tg_b0,power_mw,169.519
mysid_tg_b0,setup_slack_ns,0.035113
mysid_tg_b0,synth_cells,14283
mysid_tg_b0,timed_endpoints,41593
mysid_tg_b0,wire_length_um,223566
mysid_tg_c0,bench_mac_gbps,544.1
mysid_tg_c0,cell_area_um2,4338.21
mysid_tg_c0,core_area_um2,94246.1
mysid_tg_c0,die_area_um2,95895.7
mysid_tg_c0,eco_share,0.00130813
mysid_tg_c0,excepted_endpoints,25483
mysid_tg_c0,exceptions,11
mysid_tg_c0,hold_slack_ns,0.006342
mysid_tg_c0,max_delays_ns,10.941
mysid_tg_c0,period_ns,0.941
mysid_tg_c0,power_mw,171.211
mysid_tg_c0,setup_slack_ns,0.030621
mysid_tg_c0,synth_cells,14283
mysid_tg_c0,timed_endpoints,41593
mysid_tg_c0,wire_length_um,223577
