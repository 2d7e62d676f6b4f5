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
