name,figure,value
spe,bench_complex_multipliers,3
spe,bench_frame_cycles,1015
spe,bench_latency_cycles,1384
spe,cell_area_um2,533163
spe,core_area_um2,5.99577e+06
spe,die_area_um2,6.10114e+06
spe,excepted_endpoints,10
spe,exceptions,7
spe,frame_cycles_at_three_multipliers,1015
spe,hold_slack_ns,0.130453
spe,max_delays_ns,13.333
spe,period_ns,13.333
spe,power_mw,124.647
spe,setup_slack_ns,0.486274
spe,synth_cells,38118
spe,timed_endpoints,34373
spe,wire_length_um,2.92524e+06
spe_eco,bench_backpressure_r0_dropped,0
spe_eco,bench_backpressure_slack_dropped,0
spe_eco,bench_backpressure_step_r0_dropped,1
spe_eco,bench_burst_r0_dropped,0
spe_eco,bench_complex_multipliers,3
spe_eco,bench_fifo_r0_dropped,0
spe_eco,bench_frame_cycles,1015
spe_eco,bench_latency_cycles,1384
spe_eco,cell_area_um2,560945
spe_eco,core_area_um2,5.99577e+06
spe_eco,die_area_um2,6.10114e+06
spe_eco,excepted_endpoints,10
spe_eco,exceptions,7
spe_eco,frame_cycles_as_release_1_3,1015
spe_eco,frame_cycles_at_three_multipliers,1015
spe_eco,hold_slack_ns,0.059716
spe_eco,latency_cycles_as_release_1_3,1384
spe_eco,max_delays_ns,13.333
spe_eco,period_ns,13.333
spe_eco,power_mw,126.577
spe_eco,setup_slack_ns,0.336776
spe_eco,synth_cells,39593
spe_eco,timed_endpoints,35471
spe_eco,wire_length_um,3.15479e+06
