name,figure,value
mysid_builder,bench_beats_per_cycle,1
mysid_builder,bench_latency_cycles,11
mysid_builder,cell_area_um2,8740.36
mysid_builder,core_area_um2,32201.7
mysid_builder,die_area_um2,32813.9
mysid_builder,excepted_endpoints,0
mysid_builder,exceptions,1
mysid_builder,hold_slack_ns,0.013768
mysid_builder,period_ns,0.941
mysid_builder,power_mw,52.4799
mysid_builder,setup_slack_ns,0.032263
mysid_builder,synth_cells,38834
mysid_builder,timed_endpoints,49444
mysid_builder,wire_length_um,724904
mysid_builder_b0,bench_beats_per_cycle,1
mysid_builder_b0,bench_latency_cycles,11
mysid_builder_b0,cell_area_um2,8741.18
mysid_builder_b0,core_area_um2,32201.7
mysid_builder_b0,die_area_um2,32813.9
mysid_builder_b0,eco_share,0.000564887
mysid_builder_b0,excepted_endpoints,0
mysid_builder_b0,exceptions,1
mysid_builder_b0,hold_slack_ns,0.008768
mysid_builder_b0,period_ns,0.941
mysid_builder_b0,power_mw,52.4799
mysid_builder_b0,setup_slack_ns,0.030804
mysid_builder_b0,synth_cells,38834
mysid_builder_b0,timed_endpoints,49444
mysid_builder_b0,wire_length_um,724768
mysid_engine,bench_descriptors_per_cycle,1
mysid_engine,cell_area_um2,2485.04
mysid_engine,core_area_um2,10968.6
mysid_engine,die_area_um2,11322.1
mysid_engine,excepted_endpoints,0
mysid_engine,exceptions,1
mysid_engine,hold_slack_ns,0.010581
mysid_engine,period_ns,0.941
mysid_engine,power_mw,28.1097
mysid_engine,setup_slack_ns,0.043334
mysid_engine,synth_cells,12620
mysid_engine,timed_endpoints,12106
mysid_engine,wire_length_um,146133
mysid_engine_b0,bench_descriptors_per_cycle,1
mysid_engine_b0,cell_area_um2,2485.1
mysid_engine_b0,core_area_um2,10968.6
mysid_engine_b0,die_area_um2,11322.1
mysid_engine_b0,eco_share,0.000113824
mysid_engine_b0,excepted_endpoints,0
mysid_engine_b0,exceptions,1
mysid_engine_b0,hold_slack_ns,0.005789
mysid_engine_b0,period_ns,0.941
mysid_engine_b0,power_mw,28.1097
mysid_engine_b0,setup_slack_ns,0.043334
mysid_engine_b0,synth_cells,12620
mysid_engine_b0,timed_endpoints,12106
mysid_engine_b0,wire_length_um,146133
mysid_engine_c0,bench_banks_121_descriptors_per_cycle,0.762
mysid_engine_c0,bench_dense_descriptors_per_cycle,1
mysid_engine_c0,bench_descriptors_per_cycle,1
mysid_engine_c0,bench_four_in_bank_descriptors_per_cycle,0.625
mysid_engine_c0,bench_single_descriptors_per_cycle,1
mysid_engine_c0,bench_sparse_descriptors_per_cycle,1
mysid_engine_c0,bench_streaming_descriptors_per_cycle,0.922
mysid_engine_c0,bench_three_in_bank_descriptors_per_cycle,1
mysid_engine_c0,bench_two_banks_descriptors_per_cycle,1
mysid_engine_c0,cell_area_um2,3038.41
mysid_engine_c0,core_area_um2,10968.6
mysid_engine_c0,die_area_um2,11322.1
mysid_engine_c0,excepted_endpoints,0
mysid_engine_c0,exceptions,1
mysid_engine_c0,hold_slack_ns,0.008768
mysid_engine_c0,period_ns,0.941
mysid_engine_c0,power_mw,28.3757
mysid_engine_c0,setup_slack_ns,0.016222
mysid_engine_c0,synth_cells,14917
mysid_engine_c0,timed_endpoints,12376
mysid_engine_c0,wire_length_um,185173
mysid_tg,bench_mac_gbps,544.1
mysid_tg,cell_area_um2,4394.57
mysid_tg,core_area_um2,94246.1
mysid_tg,die_area_um2,95895.7
mysid_tg,excepted_endpoints,2200
mysid_tg,exceptions,9
mysid_tg,hold_slack_ns,0.014085
mysid_tg,max_delays_ns,0.941
mysid_tg,period_ns,0.941
mysid_tg,power_mw,169.46
mysid_tg,setup_slack_ns,0.056915
mysid_tg,synth_cells,14266
mysid_tg,timed_endpoints,33832
mysid_tg,wire_length_um,222937
mysid_tg_b0,bench_mac_gbps,544.1
mysid_tg_b0,cell_area_um2,4394.57
mysid_tg_b0,core_area_um2,94246.1
mysid_tg_b0,die_area_um2,95895.7
mysid_tg_b0,eco_share,0
mysid_tg_b0,excepted_endpoints,2200
mysid_tg_b0,exceptions,9
mysid_tg_b0,hold_slack_ns,0.009085
mysid_tg_b0,max_delays_ns,0.941
mysid_tg_b0,period_ns,0.941
mysid_tg_b0,power_mw,169.454
mysid_tg_b0,setup_slack_ns,0.056915
mysid_tg_b0,synth_cells,14266
mysid_tg_b0,timed_endpoints,33832
mysid_tg_b0,wire_length_um,222937
mysid_tg_c0,bench_mac_gbps,544.1
mysid_tg_c0,cell_area_um2,4395.11
mysid_tg_c0,core_area_um2,94246.1
mysid_tg_c0,die_area_um2,95895.7
mysid_tg_c0,eco_share,0.000866814
mysid_tg_c0,excepted_endpoints,2200
mysid_tg_c0,exceptions,9
mysid_tg_c0,hold_slack_ns,0.009085
mysid_tg_c0,max_delays_ns,0.941
mysid_tg_c0,period_ns,0.941
mysid_tg_c0,power_mw,171.07
mysid_tg_c0,setup_slack_ns,0.011147
mysid_tg_c0,synth_cells,14220
mysid_tg_c0,timed_endpoints,33832
mysid_tg_c0,wire_length_um,222943
