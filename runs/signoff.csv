name,figure,value
nacrite_pce,bench_latency_cycles,30
nacrite_pce,bench_mlookups_per_s,597.9
nacrite_pce,bench_workload_end_ns,26982.1
nacrite_pce,bench_workload_start_ns,13494.2
nacrite_pce,cell_area_um2,2981.95
nacrite_pce,core_area_um2,45416.8
nacrite_pce,die_area_um2,45416.8
nacrite_pce,excepted_endpoints,718
nacrite_pce,exceptions,13
nacrite_pce,hold_slack_ns,0.007128
nacrite_pce,max_delays_ns,0.833
nacrite_pce,period_ns,0.833
nacrite_pce,power_mw,89.9681
nacrite_pce,setup_slack_ns,0.025845
nacrite_pce,synth_cells,12610
nacrite_pce,timed_endpoints,24018
nacrite_pce,wire_length_um,273771
nacrite_pce-eco1,bench_latency_cycles,30
nacrite_pce-eco1,bench_mlookups_per_s,597.9
nacrite_pce-eco1,bench_workload_end_ns,27012.1
nacrite_pce-eco1,bench_workload_start_ns,13524.2
nacrite_pce-eco1,cell_area_um2,2988.64
nacrite_pce-eco1,core_area_um2,45416.8
nacrite_pce-eco1,die_area_um2,45416.8
nacrite_pce-eco1,excepted_endpoints,718
nacrite_pce-eco1,exceptions,13
nacrite_pce-eco1,hold_slack_ns,0.007559
nacrite_pce-eco1,max_delays_ns,0.833
nacrite_pce-eco1,period_ns,0.833
nacrite_pce-eco1,power_mw,90.1233
nacrite_pce-eco1,setup_slack_ns,0.025845
nacrite_pce-eco1,synth_cells,12677
nacrite_pce-eco1,timed_endpoints,24050
nacrite_pce-eco1,wire_length_um,274184
nacrite_pce-eco2,bench_latency_cycles,30
nacrite_pce-eco2,bench_mlookups_per_s,597.9
nacrite_pce-eco2,bench_workload_end_ns,27014.6
nacrite_pce-eco2,bench_workload_start_ns,13526.7
nacrite_pce-eco2,cell_area_um2,2994.67
nacrite_pce-eco2,core_area_um2,45416.8
nacrite_pce-eco2,die_area_um2,45416.8
nacrite_pce-eco2,excepted_endpoints,718
nacrite_pce-eco2,exceptions,13
nacrite_pce-eco2,hold_slack_ns,0.005749
nacrite_pce-eco2,max_delays_ns,0.833
nacrite_pce-eco2,period_ns,0.833
nacrite_pce-eco2,power_mw,90.1781
nacrite_pce-eco2,setup_slack_ns,0.025853
nacrite_pce-eco2,synth_cells,12709
nacrite_pce-eco2,timed_endpoints,24090
nacrite_pce-eco2,wire_length_um,274799
nacrite_pce-eco3,bench_latency_cycles,30
nacrite_pce-eco3,bench_mlookups_per_s,597.9
nacrite_pce-eco3,bench_workload_end_ns,27014.6
nacrite_pce-eco3,bench_workload_start_ns,13526.7
nacrite_pce-eco3,cell_area_um2,2994.67
nacrite_pce-eco3,core_area_um2,45416.8
nacrite_pce-eco3,die_area_um2,45416.8
nacrite_pce-eco3,excepted_endpoints,718
nacrite_pce-eco3,exceptions,13
nacrite_pce-eco3,hold_slack_ns,0.005749
nacrite_pce-eco3,max_delays_ns,0.833
nacrite_pce-eco3,period_ns,0.833
nacrite_pce-eco3,power_mw,90.1782
nacrite_pce-eco3,setup_slack_ns,0.025853
nacrite_pce-eco3,synth_cells,12706
nacrite_pce-eco3,timed_endpoints,24090
nacrite_pce-eco3,wire_length_um,274832
nacrite_pce-g1400,bench_latency_cycles,30
nacrite_pce-g1400,bench_mlookups_per_s,697.5
nacrite_pce-g1400,bench_workload_end_ns,24826.1
nacrite_pce-g1400,bench_workload_start_ns,13265
nacrite_pce-g1400,cell_area_um2,2984.28
nacrite_pce-g1400,core_area_um2,45416.8
nacrite_pce-g1400,die_area_um2,45416.8
nacrite_pce-g1400,excepted_endpoints,772
nacrite_pce-g1400,exceptions,13
nacrite_pce-g1400,hold_slack_ns,0.008482
nacrite_pce-g1400,max_delays_ns,0.714
nacrite_pce-g1400,period_ns,0.714
nacrite_pce-g1400,power_mw,99.9507
nacrite_pce-g1400,setup_slack_ns,0.019759
nacrite_pce-g1400,synth_cells,12839
nacrite_pce-g1400,timed_endpoints,24117
nacrite_pce-g1400,wire_length_um,277464
nacrite_pce-r6,bench_latency_cycles,30
nacrite_pce-r6,bench_mlookups_per_s,597.9
nacrite_pce-r6,bench_workload_end_ns,26236.6
nacrite_pce-r6,bench_workload_start_ns,12748.6
nacrite_pce-r6,cell_area_um2,2701.67
nacrite_pce-r6,core_area_um2,39102.5
nacrite_pce-r6,die_area_um2,39102.5
nacrite_pce-r6,excepted_endpoints,658
nacrite_pce-r6,exceptions,13
nacrite_pce-r6,hold_slack_ns,0.008721
nacrite_pce-r6,max_delays_ns,0.833
nacrite_pce-r6,period_ns,0.833
nacrite_pce-r6,power_mw,81.1978
nacrite_pce-r6,setup_slack_ns,0.047472
nacrite_pce-r6,synth_cells,11799
nacrite_pce-r6,timed_endpoints,22140
nacrite_pce-r6,wire_length_um,226714
