name,figure,value
trsv,bench_refill16_solve_cycles,150
trsv,bench_result_cycles,14
trsv,bench_solve_cycles,1070
trsv,cell_area_um2,10077.5
trsv,core_area_um2,39892.6
trsv,die_area_um2,40956.4
trsv,excepted_endpoints,2392
trsv,exceptions,16
trsv,hold_slack_ns,0.007482
trsv,max_delays_ns,0.833
trsv,period_ns,0.833
trsv,power_mw,154.774
trsv,setup_slack_ns,0.021369
trsv,synth_cells,58530
trsv,timed_endpoints,42979
trsv,wire_length_um,610057
