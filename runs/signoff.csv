name,figure,value
acq_engine,bench_pass_overhead_cycles,29076
acq_engine,cell_area_um2,13713
acq_engine,core_area_um2,65396
acq_engine,die_area_um2,66528.5
acq_engine,excepted_endpoints,627
acq_engine,exceptions,8
acq_engine,hold_slack_ns,0.007947
acq_engine,max_delays_ns,3.86
acq_engine,period_ns,0.68
acq_engine,power_mw,67.237
acq_engine,setup_slack_ns,0.022495
acq_engine,synth_cells,83796
acq_engine,timed_endpoints,80858
acq_engine,wire_length_um,440378
acq_engine-eco,bench_pass_overhead_cycles,29076
acq_engine-eco,cell_area_um2,13713
acq_engine-eco,core_area_um2,65396
acq_engine-eco,die_area_um2,66528.5
acq_engine-eco,excepted_endpoints,627
acq_engine-eco,exceptions,8
acq_engine-eco,hold_slack_ns,0.007947
acq_engine-eco,max_delays_ns,3.86
acq_engine-eco,period_ns,0.68
acq_engine-eco,power_mw,67.2372
acq_engine-eco,setup_slack_ns,0.022495
acq_engine-eco,synth_cells,83791
acq_engine-eco,timed_endpoints,80858
acq_engine-eco,wire_length_um,440667
acq_engine_128,bench_pass_overhead_cycles,33171
acq_engine_128,cell_area_um2,15154.5
acq_engine_128,core_area_um2,73766.1
acq_engine_128,die_area_um2,74968.6
acq_engine_128,excepted_endpoints,631
acq_engine_128,exceptions,8
acq_engine_128,hold_slack_ns,0.007904
acq_engine_128,max_delays_ns,3.86
acq_engine_128,period_ns,0.68
acq_engine_128,power_mw,72.7348
acq_engine_128,setup_slack_ns,0.015472
acq_engine_128,synth_cells,91589
acq_engine_128,timed_endpoints,88132
acq_engine_128,wire_length_um,497557
acq_engine_128_1600,bench_pass_overhead_cycles,33169
acq_engine_128_1600,cell_area_um2,15475
acq_engine_128_1600,core_area_um2,73766.1
acq_engine_128_1600,die_area_um2,74968.6
acq_engine_128_1600,excepted_endpoints,623
acq_engine_128_1600,exceptions,8
acq_engine_128_1600,hold_slack_ns,0.008138
acq_engine_128_1600,max_delays_ns,3.75
acq_engine_128_1600,period_ns,0.625
acq_engine_128_1600,power_mw,80.2503
acq_engine_128_1600,setup_slack_ns,0.021486
acq_engine_128_1600,synth_cells,93170
acq_engine_128_1600,timed_endpoints,88124
acq_engine_128_1600,wire_length_um,485856
