name,figure,value
tau_engine,bench_cycles_per_event,768
tau_engine,bench_full_end_ns,147105
tau_engine,bench_full_start_ns,136112
tau_engine,bench_idle_end_ns,152645
tau_engine,bench_idle_start_ns,147445
tau_engine,cell_area_um2,10177.9
tau_engine,core_area_um2,25685.7
tau_engine,die_area_um2,27119.2
tau_engine,excepted_endpoints,282
tau_engine,exceptions,16
tau_engine,hold_slack_ns,0.009596
tau_engine,max_delays_ns,10.941
tau_engine,period_ns,0.941
tau_engine,power_mw,49.4318
tau_engine,setup_slack_ns,0.016394
tau_engine,synth_cells,69764
tau_engine,timed_endpoints,45396
tau_engine,wire_length_um,518695
tau_engine_1125,bench_cycles_per_event,768
tau_engine_1125,bench_full_end_ns,146575
tau_engine_1125,bench_full_start_ns,135586
tau_engine_1125,bench_idle_end_ns,152040
tau_engine_1125,bench_idle_start_ns,146840
tau_engine_1125,cell_area_um2,10313.5
tau_engine_1125,core_area_um2,25685.7
tau_engine_1125,die_area_um2,27119.2
tau_engine_1125,excepted_endpoints,296
tau_engine_1125,exceptions,16
tau_engine_1125,hold_slack_ns,0.010053
tau_engine_1125,max_delays_ns,10.888
tau_engine_1125,period_ns,0.888
tau_engine_1125,power_mw,49.9376
tau_engine_1125,setup_slack_ns,0.033118
tau_engine_1125,synth_cells,69901
tau_engine_1125,timed_endpoints,45429
tau_engine_1125,wire_length_um,541581
tau_engine_eco,bench_cycles_per_event,768
tau_engine_eco,bench_full_end_ns,147105
tau_engine_eco,bench_full_start_ns,136112
tau_engine_eco,bench_idle_end_ns,152645
tau_engine_eco,bench_idle_start_ns,147445
tau_engine_eco,cell_area_um2,10181.2
tau_engine_eco,core_area_um2,25685.7
tau_engine_eco,die_area_um2,27119.2
tau_engine_eco,excepted_endpoints,290
tau_engine_eco,exceptions,16
tau_engine_eco,hold_slack_ns,0.009597
tau_engine_eco,max_delays_ns,10.941
tau_engine_eco,period_ns,0.941
tau_engine_eco,power_mw,49.4325
tau_engine_eco,setup_slack_ns,0.016412
tau_engine_eco,synth_cells,69698
tau_engine_eco,timed_endpoints,45408
tau_engine_eco,wire_length_um,519001
tau_engine_metal,bench_cycles_per_event,768
tau_engine_metal,bench_full_end_ns,147105
tau_engine_metal,bench_full_start_ns,136112
tau_engine_metal,bench_idle_end_ns,152645
tau_engine_metal,bench_idle_start_ns,147445
tau_engine_metal,cell_area_um2,10460.6
tau_engine_metal,core_area_um2,25685.7
tau_engine_metal,die_area_um2,27119.2
tau_engine_metal,excepted_endpoints,290
tau_engine_metal,exceptions,16
tau_engine_metal,hold_slack_ns,0.007132
tau_engine_metal,max_delays_ns,10.941
tau_engine_metal,period_ns,0.941
tau_engine_metal,power_mw,49.7518
tau_engine_metal,setup_slack_ns,0.036846
tau_engine_metal,synth_cells,69765
tau_engine_metal,timed_endpoints,45418
tau_engine_metal,wire_length_um,543094
tau_engine_spare,bench_cycles_per_event,768
tau_engine_spare,bench_full_end_ns,147105
tau_engine_spare,bench_full_start_ns,136112
tau_engine_spare,bench_idle_end_ns,152645
tau_engine_spare,bench_idle_start_ns,147445
tau_engine_spare,cell_area_um2,10457.9
tau_engine_spare,core_area_um2,25685.7
tau_engine_spare,die_area_um2,27119.2
tau_engine_spare,excepted_endpoints,296
tau_engine_spare,exceptions,16
tau_engine_spare,hold_slack_ns,0.010024
tau_engine_spare,max_delays_ns,10.941
tau_engine_spare,period_ns,0.941
tau_engine_spare,power_mw,49.7774
tau_engine_spare,setup_slack_ns,0.033626
tau_engine_spare,synth_cells,69901
tau_engine_spare,timed_endpoints,45431
tau_engine_spare,wire_length_um,544288
