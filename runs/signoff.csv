name,figure,value
tmr,bench_cycles_per_cu,288
tmr,cell_area_um2,15553.4
tmr,core_area_um2,50654.4
tmr,die_area_um2,52617.7
tmr,excepted_endpoints,37431
tmr,exceptions,14
tmr,hold_slack_ns,0.006121
tmr,max_delays_ns,10.941
tmr,period_ns,0.941
tmr,power_mw,78.1062
tmr,setup_slack_ns,0.02491
tmr,synth_cells,107866
tmr,timed_endpoints,64507
tmr,wire_length_um,876784
