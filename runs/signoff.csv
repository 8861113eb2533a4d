name,figure,value
tmr,bench_cycles_per_cu,288
tmr,cell_area_um2,15591.9
tmr,core_area_um2,50654.4
tmr,die_area_um2,52617.7
tmr,excepted_endpoints,852
tmr,exceptions,14
tmr,hold_slack_ns,0.002617
tmr,max_delays_ns,0.941
tmr,period_ns,0.941
tmr,power_mw,95.2283
tmr,setup_slack_ns,0.009958
tmr,synth_cells,115139
tmr,timed_endpoints,52292
tmr,wire_length_um,886900
