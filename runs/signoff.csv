name,figure,value
spe,bench_complex_multipliers,3
spe,bench_frame_cycles,1015
spe,bench_latency_cycles,1384
spe,cell_area_um2,541906
spe,core_area_um2,5.99577e+06
spe,die_area_um2,6.10114e+06
spe,excepted_endpoints,8
spe,exceptions,7
spe,frame_cycles_at_three_multipliers,1015
spe,hold_slack_ns,0.124667
spe,max_delays_ns,13.333
spe,period_ns,13.333
spe,power_mw,128.484
spe,setup_slack_ns,0.433975
spe,synth_cells,40333
spe,timed_endpoints,32834
spe,wire_length_um,2.95369e+06
