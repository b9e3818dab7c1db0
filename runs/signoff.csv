name,figure,value
refcount_tracker,bench_commands_per_kcycle,1977
refcount_tracker,bench_idle_latency_cycles,8
refcount_tracker,cell_area_um2,25584.7
refcount_tracker,core_area_um2,113440
refcount_tracker,die_area_um2,114902
refcount_tracker,die_aspect,1.13006
refcount_tracker,excepted_endpoints,822
refcount_tracker,exceptions,19
refcount_tracker,hold_slack_ns,0.007716
refcount_tracker,max_delays_ns,13.3333
refcount_tracker,period_ns,0.8333
refcount_tracker,power_mw,215.791
refcount_tracker,setup_slack_ns,0.01588
refcount_tracker,synth_cells,112637
refcount_tracker,timed_endpoints,159194
refcount_tracker,wire_length_um,2.1151e+06
refcount_tracker_eco,bench_commands_per_kcycle,1977
refcount_tracker_eco,bench_idle_latency_cycles,8
refcount_tracker_eco,cell_area_um2,25584.7
refcount_tracker_eco,core_area_um2,113440
refcount_tracker_eco,die_area_um2,114902
refcount_tracker_eco,die_aspect,1.13006
refcount_tracker_eco,eco_touched_cells,2395
refcount_tracker_eco,excepted_endpoints,822
refcount_tracker_eco,exceptions,19
refcount_tracker_eco,hold_slack_ns,0.003658
refcount_tracker_eco,max_delays_ns,13.3
refcount_tracker_eco,period_ns,0.8
refcount_tracker_eco,power_mw,220.462
refcount_tracker_eco,setup_slack_ns,0.009588
refcount_tracker_eco,synth_cells,112637
refcount_tracker_eco,timed_endpoints,159194
refcount_tracker_eco,wire_length_um,2.1151e+06
