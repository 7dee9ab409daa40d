name,figure,value
nacrite_pce,bench_latency_cycles,30
nacrite_pce,bench_mlookups_per_s,597.9
nacrite_pce,bench_workload_end_ns,26982.1
nacrite_pce,bench_workload_start_ns,13494.2
nacrite_pce,cell_area_um2,3125.89
nacrite_pce,core_area_um2,45416.8
nacrite_pce,die_area_um2,45416.8
nacrite_pce,excepted_endpoints,322
nacrite_pce,exceptions,10
nacrite_pce,hold_slack_ns,0.00679
nacrite_pce,max_delays_ns,0.833
nacrite_pce,period_ns,0.833
nacrite_pce,power_mw,90.4573
nacrite_pce,setup_slack_ns,0.044054
nacrite_pce,synth_cells,12661
nacrite_pce,timed_endpoints,23780
nacrite_pce,wire_length_um,263724
