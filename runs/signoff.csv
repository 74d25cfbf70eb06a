name,figure,value
brx,bench_ack_cycles,154
brx,bench_idle_end_ns,111388
brx,bench_idle_start_ns,3063
brx,bench_symbols_per_cycle,0.500019
brx,cell_area_um2,545343
brx,core_area_um2,2.82383e+06
brx,die_area_um2,2.89918e+06
brx,excepted_endpoints,766
brx,exceptions,13
brx,hold_slack_ns,0.177168
brx,max_delays_ns,12.5
brx,period_ns,12.5
brx,power_mw,141.266
brx,setup_slack_ns,0.892102
brx,synth_cells,38181
brx,timed_endpoints,39259
brx,wire_length_um,1.82233e+06
