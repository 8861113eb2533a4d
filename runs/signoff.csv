name,figure,value
tmr,bench_cycles_per_cu,288
tmr,cell_area_um2,15683.3
tmr,core_area_um2,50654.4
tmr,die_area_um2,52617.7
tmr,excepted_endpoints,852
tmr,exceptions,14
tmr,hold_slack_ns,0.007413
tmr,max_delays_ns,0.941
tmr,period_ns,0.941
tmr,power_mw,95.5221
tmr,setup_slack_ns,0.016981
tmr,synth_cells,113082
tmr,timed_endpoints,52296
tmr,wire_length_um,887206
