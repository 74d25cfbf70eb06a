name,figure,value
brx,bench_ack_cycles,154
brx,bench_idle_end_ns,111388
brx,bench_idle_start_ns,3063
brx,bench_symbols_per_cycle,0.500019
brx,cell_area_um2,523988
brx,core_area_um2,2.82383e+06
brx,die_area_um2,2.89918e+06
brx,excepted_endpoints,768
brx,exceptions,13
brx,hold_slack_ns,0.141685
brx,max_delays_ns,12.5
brx,period_ns,12.5
brx,power_mw,137.595
brx,setup_slack_ns,0.507444
brx,synth_cells,38181
brx,timed_endpoints,39260
brx,wire_length_um,1.89549e+06
