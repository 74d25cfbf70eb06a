name,figure,value
brx,bench_ack_cycles,154
brx,bench_idle_end_ns,111388
brx,bench_idle_start_ns,3063
brx,bench_symbols_per_cycle,0.500019
brx,cell_area_um2,539890
brx,core_area_um2,2.82383e+06
brx,die_area_um2,2.89918e+06
brx,excepted_endpoints,834
brx,exceptions,13
brx,hold_slack_ns,0.126117
brx,max_delays_ns,12.5
brx,period_ns,12.5
brx,power_mw,138.494
brx,setup_slack_ns,0.475599
brx,standard_cell_power_mw,63.9156
brx,synth_cells,38308
brx,timed_endpoints,39350
brx,wire_length_um,1.97556e+06
brx-eco1,bench_ack_cycles,154
brx-eco1,bench_idle_end_ns,111388
brx-eco1,bench_idle_start_ns,3063
brx-eco1,bench_symbols_per_cycle,0.500019
brx-eco1,cell_area_um2,525057
brx-eco1,core_area_um2,2.82383e+06
brx-eco1,die_area_um2,2.89918e+06
brx-eco1,excepted_endpoints,832
brx-eco1,exceptions,13
brx-eco1,hold_slack_ns,0.142439
brx-eco1,max_delays_ns,12.5
brx-eco1,period_ns,12.5
brx-eco1,power_mw,137.669
brx-eco1,setup_slack_ns,0.507445
brx-eco1,synth_cells,37836
brx-eco1,timed_endpoints,39340
brx-eco1,wire_length_um,1.9064e+06
brx-eco2,bench_ack_cycles,154
brx-eco2,bench_idle_end_ns,111388
brx-eco2,bench_idle_start_ns,3063
brx-eco2,bench_symbols_per_cycle,0.500019
brx-eco2,cell_area_um2,534692
brx-eco2,core_area_um2,2.82383e+06
brx-eco2,die_area_um2,2.89918e+06
brx-eco2,excepted_endpoints,836
brx-eco2,exceptions,13
brx-eco2,hold_slack_ns,0.142348
brx-eco2,max_delays_ns,12.5
brx-eco2,period_ns,12.5
brx-eco2,power_mw,138.144
brx-eco2,setup_slack_ns,0.425206
brx-eco2,standard_cell_power_mw,63.5661
brx-eco2,synth_cells,38275
brx-eco2,timed_endpoints,39350
brx-eco2,wire_length_um,1.9482e+06
