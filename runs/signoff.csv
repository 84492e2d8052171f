name,figure,value
acq_engine,bench_pass_overhead_cycles,29076
acq_engine,cell_area_um2,13718.9
acq_engine,core_area_um2,65396
acq_engine,die_area_um2,66528.5
acq_engine,excepted_endpoints,630
acq_engine,exceptions,9
acq_engine,hold_slack_ns,0.008967
acq_engine,max_delays_ns,4.71
acq_engine,period_ns,0.68
acq_engine,power_mw,65.8528
acq_engine,setup_slack_ns,0.014981
acq_engine,synth_cells,83570
acq_engine,timed_endpoints,80873
acq_engine,wire_length_um,444195
acq_engine-eco,bench_pass_overhead_cycles,29076
acq_engine-eco,cell_area_um2,13718.9
acq_engine-eco,core_area_um2,65396
acq_engine-eco,die_area_um2,66528.5
acq_engine-eco,excepted_endpoints,630
acq_engine-eco,exceptions,9
acq_engine-eco,hold_slack_ns,0.008967
acq_engine-eco,max_delays_ns,4.71
acq_engine-eco,period_ns,0.68
acq_engine-eco,power_mw,65.8532
acq_engine-eco,setup_slack_ns,0.014981
acq_engine-eco,synth_cells,83563
acq_engine-eco,timed_endpoints,80873
acq_engine-eco,wire_length_um,444412
acq_engine_128,bench_pass_overhead_cycles,33172
acq_engine_128,cell_area_um2,15189.8
acq_engine_128,core_area_um2,73766.1
acq_engine_128,die_area_um2,74968.6
acq_engine_128,excepted_endpoints,626
acq_engine_128,exceptions,9
acq_engine_128,hold_slack_ns,0.008703
acq_engine_128,max_delays_ns,4.71
acq_engine_128,period_ns,0.68
acq_engine_128,power_mw,73.622
acq_engine_128,setup_slack_ns,0.013294
acq_engine_128,synth_cells,91786
acq_engine_128,timed_endpoints,88139
acq_engine_128,wire_length_um,502097
acq_engine_128_1600,bench_pass_overhead_cycles,33169
acq_engine_128_1600,cell_area_um2,15285.2
acq_engine_128_1600,core_area_um2,73766.1
acq_engine_128_1600,die_area_um2,74968.6
acq_engine_128_1600,excepted_endpoints,626
acq_engine_128_1600,exceptions,9
acq_engine_128_1600,hold_slack_ns,0.008302
acq_engine_128_1600,max_delays_ns,4.53125
acq_engine_128_1600,period_ns,0.625
acq_engine_128_1600,power_mw,80.6333
acq_engine_128_1600,setup_slack_ns,0.017031
acq_engine_128_1600,synth_cells,93321
acq_engine_128_1600,timed_endpoints,88139
acq_engine_128_1600,wire_length_um,474345
