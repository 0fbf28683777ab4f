name,figure,value
mrg_engine,bench_cycles,42709
mrg_engine,bench_disjoint_records_per_cycle_per_lane,0.1426
mrg_engine,bench_input_records_per_cycle,3.572
mrg_engine,cell_area_um2,10226.2
mrg_engine,core_area_um2,263182
mrg_engine,die_area_um2,266296
mrg_engine,excepted_endpoints,9104
mrg_engine,exceptions,13
mrg_engine,hold_slack_ns,0.003072
mrg_engine,max_delays_ns,22.022
mrg_engine,period_ns,1.111
mrg_engine,power_mw,286.864
mrg_engine,setup_slack_ns,0.023954
mrg_engine,synth_cells,38405
mrg_engine,timed_endpoints,99248
mrg_engine,wire_length_um,766517
mrg_engine_b0,b0_changed_cells,435
mrg_engine_b0,bench_cycles,42709
mrg_engine_b0,bench_disjoint_records_per_cycle_per_lane,0.1426
mrg_engine_b0,bench_input_records_per_cycle,3.572
mrg_engine_b0,cell_area_um2,10249.9
mrg_engine_b0,core_area_um2,263182
mrg_engine_b0,die_area_um2,266296
mrg_engine_b0,hold_slack_ns,0.002011
mrg_engine_b0,period_ns,1.111
mrg_engine_b0,power_mw,286.879
mrg_engine_b0,setup_slack_ns,0.0045
mrg_engine_b0,synth_cells,63149
mrg_engine_b0,wire_length_um,767851
mrg_lane,bench_cycles,42709
mrg_lane,bench_disjoint_records_per_cycle_per_lane,0.1426
mrg_lane,bench_input_records_per_cycle,3.572
mrg_lane,cell_area_um2,5926
mrg_lane,core_area_um2,36447.7
mrg_lane,die_area_um2,37278.1
mrg_lane,excepted_endpoints,503
mrg_lane,exceptions,6
mrg_lane,hold_slack_ns,0.015138
mrg_lane,max_delays_ns,11.111
mrg_lane,period_ns,1.111
mrg_lane,power_mw,44.8493
mrg_lane,setup_slack_ns,0.042432
mrg_lane,synth_cells,27906
mrg_lane,timed_endpoints,76827
mrg_lane,wire_length_um,345134
mrg_lane_b0,b0_changed_cells,3
mrg_lane_b0,bench_cycles,42709
mrg_lane_b0,bench_disjoint_records_per_cycle_per_lane,0.1426
mrg_lane_b0,bench_input_records_per_cycle,3.572
mrg_lane_b0,cell_area_um2,5926.17
mrg_lane_b0,core_area_um2,36447.7
mrg_lane_b0,die_area_um2,37278.1
mrg_lane_b0,excepted_endpoints,503
mrg_lane_b0,exceptions,6
mrg_lane_b0,hold_slack_ns,0.010138
mrg_lane_b0,max_delays_ns,11.111
mrg_lane_b0,period_ns,1.111
mrg_lane_b0,power_mw,44.8493
mrg_lane_b0,setup_slack_ns,0.042432
mrg_lane_b0,synth_cells,36259
mrg_lane_b0,timed_endpoints,76827
mrg_lane_b0,wire_length_um,345137
mrg_split,bench_cycles,42709
mrg_split,bench_disjoint_records_per_cycle_per_lane,0.1426
mrg_split,bench_input_records_per_cycle,3.572
mrg_split,cell_area_um2,4344.99
mrg_split,core_area_um2,54475.5
mrg_split,die_area_um2,55520.6
mrg_split,excepted_endpoints,3277
mrg_split,exceptions,6
mrg_split,hold_slack_ns,0.010551
mrg_split,max_delays_ns,11.111
mrg_split,period_ns,1.111
mrg_split,power_mw,79.1428
mrg_split,setup_slack_ns,0.048374
mrg_split,synth_cells,21255
mrg_split,timed_endpoints,34261
mrg_split,wire_length_um,532530
mrg_split_b0,b0_changed_cells,5
mrg_split_b0,bench_cycles,42709
mrg_split_b0,bench_disjoint_records_per_cycle_per_lane,0.1426
mrg_split_b0,bench_input_records_per_cycle,3.572
mrg_split_b0,cell_area_um2,4345.13
mrg_split_b0,core_area_um2,54475.5
mrg_split_b0,die_area_um2,55520.6
mrg_split_b0,excepted_endpoints,3277
mrg_split_b0,exceptions,6
mrg_split_b0,hold_slack_ns,0.00482
mrg_split_b0,max_delays_ns,11.111
mrg_split_b0,period_ns,1.111
mrg_split_b0,power_mw,79.1428
mrg_split_b0,setup_slack_ns,0.048364
mrg_split_b0,synth_cells,34934
mrg_split_b0,timed_endpoints,34261
mrg_split_b0,wire_length_um,532532
