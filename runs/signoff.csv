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
