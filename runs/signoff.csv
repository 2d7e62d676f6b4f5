name,figure,value
trsv,bench_refill16_solve_cycles,150
trsv,bench_result_cycles,14
trsv,bench_solve_cycles,1070
trsv,cell_area_um2,9997.62
trsv,core_area_um2,39892.6
trsv,die_area_um2,40956.4
trsv,excepted_endpoints,2250
trsv,exceptions,16
trsv,hold_slack_ns,0.008143
trsv,max_delays_ns,0.833
trsv,period_ns,0.833
trsv,power_mw,154.679
trsv,setup_slack_ns,0.021407
trsv,synth_cells,55521
trsv,timed_endpoints,42792
trsv,wire_length_um,604074
trsv-1.1,bench_overrun_solves,5
trsv-1.1,bench_refill16_solve_cycles,150
trsv-1.1,bench_result_cycles,14
trsv-1.1,bench_solve_cycles,1070
trsv-1.1,cell_area_um2,10077.5
trsv-1.1,core_area_um2,39892.6
trsv-1.1,die_area_um2,40956.4
trsv-1.1,excepted_endpoints,2392
trsv-1.1,exceptions,16
trsv-1.1,hold_slack_ns,0.007482
trsv-1.1,max_delays_ns,0.833
trsv-1.1,period_ns,0.833
trsv-1.1,power_mw,154.774
trsv-1.1,setup_slack_ns,0.021369
trsv-1.1,synth_cells,58530
trsv-1.1,timed_endpoints,42979
trsv-1.1,wire_length_um,610057
trsv-1.2,bench_clear_ack_cycles,4
trsv-1.2,bench_lost_overruns,0
trsv-1.2,bench_overrun_solves,6
trsv-1.2,bench_refill16_solve_cycles,150
trsv-1.2,bench_result_cycles,14
trsv-1.2,bench_solve_cycles,1070
trsv-1.2,cell_area_um2,10077.5
trsv-1.2,core_area_um2,39892.6
trsv-1.2,die_area_um2,40956.4
trsv-1.2,excepted_endpoints,2392
trsv-1.2,exceptions,16
trsv-1.2,hold_slack_ns,0.007811
trsv-1.2,max_delays_ns,0.833
trsv-1.2,period_ns,0.833
trsv-1.2,power_mw,154.774
trsv-1.2,setup_slack_ns,0.021369
trsv-1.2,synth_cells,56667
trsv-1.2,timed_endpoints,42979
trsv-1.2,wire_length_um,610162
trsv-2.0,bench_clear_ack_cycles,4
trsv-2.0,bench_lost_overruns,0
trsv-2.0,bench_overrun_solves,6
trsv-2.0,bench_refill16_solve_cycles,150
trsv-2.0,bench_result_cycles,14
trsv-2.0,bench_solve_cycles,1070
trsv-2.0,cell_area_um2,10410.2
trsv-2.0,core_area_um2,39892.6
trsv-2.0,die_area_um2,40956.4
trsv-2.0,excepted_endpoints,2352
trsv-2.0,exceptions,16
trsv-2.0,hold_slack_ns,0.006375
trsv-2.0,max_delays_ns,0.769
trsv-2.0,period_ns,0.769
trsv-2.0,power_mw,162.108
trsv-2.0,setup_slack_ns,0.002679
trsv-2.0,solve_ns,822.83
trsv-2.0,synth_cells,59471
trsv-2.0,timed_endpoints,42806
trsv-2.0,wire_length_um,608319
