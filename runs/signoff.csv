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
