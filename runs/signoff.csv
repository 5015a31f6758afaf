name,figure,value
mysid_builder,bench_beats_per_cycle,1
mysid_builder,bench_latency_cycles,11
mysid_builder,cell_area_um2,8607.8
mysid_builder,core_area_um2,32201.7
mysid_builder,die_area_um2,32813.9
mysid_builder,excepted_endpoints,0
mysid_builder,exceptions,1
mysid_builder,hold_slack_ns,0.013097
mysid_builder,period_ns,0.941
mysid_builder,power_mw,51.8863
mysid_builder,setup_slack_ns,0.03546
mysid_builder,synth_cells,38834
mysid_builder,timed_endpoints,49444
mysid_builder,wire_length_um,722049
mysid_builder_b0,bench_beats_per_cycle,1
mysid_builder_b0,bench_latency_cycles,11
mysid_builder_b0,cell_area_um2,8608.99
mysid_builder_b0,core_area_um2,32201.7
mysid_builder_b0,die_area_um2,32813.9
mysid_builder_b0,eco_share,0.000465201
mysid_builder_b0,excepted_endpoints,0
mysid_builder_b0,exceptions,1
mysid_builder_b0,hold_slack_ns,0.008097
mysid_builder_b0,period_ns,0.941
mysid_builder_b0,power_mw,51.8863
mysid_builder_b0,setup_slack_ns,0.03501
mysid_builder_b0,synth_cells,38834
mysid_builder_b0,timed_endpoints,49444
mysid_builder_b0,wire_length_um,721949
mysid_engine,bench_descriptors_per_cycle,1
mysid_engine,cell_area_um2,2433.08
mysid_engine,core_area_um2,10968.6
mysid_engine,die_area_um2,11322.1
mysid_engine,excepted_endpoints,0
mysid_engine,exceptions,1
mysid_engine,hold_slack_ns,0.010792
mysid_engine,period_ns,0.941
mysid_engine,power_mw,28.0799
mysid_engine,setup_slack_ns,0.041346
mysid_engine,synth_cells,12620
mysid_engine,timed_endpoints,12106
mysid_engine,wire_length_um,145036
mysid_engine_b0,bench_descriptors_per_cycle,1
mysid_engine_b0,cell_area_um2,2433.14
mysid_engine_b0,core_area_um2,10968.6
mysid_engine_b0,die_area_um2,11322.1
mysid_engine_b0,eco_share,5.6912e-05
mysid_engine_b0,excepted_endpoints,0
mysid_engine_b0,exceptions,1
mysid_engine_b0,hold_slack_ns,0.006232
mysid_engine_b0,period_ns,0.941
mysid_engine_b0,power_mw,28.0799
mysid_engine_b0,setup_slack_ns,0.041346
mysid_engine_b0,synth_cells,12620
mysid_engine_b0,timed_endpoints,12106
mysid_engine_b0,wire_length_um,145037
mysid_tg,bench_mac_gbps,544.1
mysid_tg,cell_area_um2,4304.77
mysid_tg,core_area_um2,94246.1
mysid_tg,die_area_um2,95895.7
mysid_tg,excepted_endpoints,2200
mysid_tg,exceptions,9
mysid_tg,hold_slack_ns,0.011395
mysid_tg,max_delays_ns,0.941
mysid_tg,period_ns,0.941
mysid_tg,power_mw,169.46
mysid_tg,setup_slack_ns,0.050854
mysid_tg,synth_cells,14266
mysid_tg,timed_endpoints,33832
mysid_tg,wire_length_um,226402
mysid_tg_b0,bench_mac_gbps,544.1
mysid_tg_b0,cell_area_um2,4304.77
mysid_tg_b0,core_area_um2,94246.1
mysid_tg_b0,die_area_um2,95895.7
mysid_tg_b0,eco_share,0
mysid_tg_b0,excepted_endpoints,2200
mysid_tg_b0,exceptions,9
mysid_tg_b0,hold_slack_ns,0.006395
mysid_tg_b0,max_delays_ns,0.941
mysid_tg_b0,period_ns,0.941
mysid_tg_b0,power_mw,169.454
mysid_tg_b0,setup_slack_ns,0.050854
mysid_tg_b0,synth_cells,14266
mysid_tg_b0,timed_endpoints,33832
mysid_tg_b0,wire_length_um,226402
