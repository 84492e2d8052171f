name,figure,value
acq_engine,bench_pass_overhead_cycles,29076
acq_engine,cell_area_um2,13562.5
acq_engine,core_area_um2,65396
acq_engine,die_area_um2,66528.5
acq_engine,excepted_endpoints,622
acq_engine,exceptions,7
acq_engine,hold_slack_ns,0.00858
acq_engine,max_delays_ns,0.68
acq_engine,period_ns,0.68
acq_engine,power_mw,66.0204
acq_engine,setup_slack_ns,0.019016
acq_engine,synth_cells,83900
acq_engine,timed_endpoints,80788
acq_engine,wire_length_um,424823
acq_engine-eco,bench_pass_overhead_cycles,29076
acq_engine-eco,cell_area_um2,13562.5
acq_engine-eco,core_area_um2,65396
acq_engine-eco,die_area_um2,66528.5
acq_engine-eco,excepted_endpoints,622
acq_engine-eco,exceptions,7
acq_engine-eco,hold_slack_ns,0.00858
acq_engine-eco,max_delays_ns,0.68
acq_engine-eco,period_ns,0.68
acq_engine-eco,power_mw,66.0205
acq_engine-eco,setup_slack_ns,0.019013
acq_engine-eco,synth_cells,83735
acq_engine-eco,timed_endpoints,80788
acq_engine-eco,wire_length_um,425016
acq_engine_128,bench_pass_overhead_cycles,33171
acq_engine_128,cell_area_um2,14948.2
acq_engine_128,core_area_um2,73766.1
acq_engine_128,die_area_um2,74968.6
acq_engine_128,excepted_endpoints,622
acq_engine_128,exceptions,7
acq_engine_128,hold_slack_ns,0.007663
acq_engine_128,max_delays_ns,0.68
acq_engine_128,period_ns,0.68
acq_engine_128,power_mw,72.3588
acq_engine_128,setup_slack_ns,0.016322
acq_engine_128,synth_cells,91581
acq_engine_128,timed_endpoints,88058
acq_engine_128,wire_length_um,492218
acq_engine_128_1600,bench_pass_overhead_cycles,33169
acq_engine_128_1600,cell_area_um2,15249.1
acq_engine_128_1600,core_area_um2,73766.1
acq_engine_128_1600,die_area_um2,74968.6
acq_engine_128_1600,excepted_endpoints,626
acq_engine_128_1600,exceptions,7
acq_engine_128_1600,hold_slack_ns,0.008865
acq_engine_128_1600,max_delays_ns,0.625
acq_engine_128_1600,period_ns,0.625
acq_engine_128_1600,power_mw,78.6937
acq_engine_128_1600,setup_slack_ns,0.010453
acq_engine_128_1600,synth_cells,93223
acq_engine_128_1600,timed_endpoints,88076
acq_engine_128_1600,wire_length_um,479277
