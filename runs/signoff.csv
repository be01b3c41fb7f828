name,figure,value
ffe_tile,bench_cursor_latency_cycles,12
ffe_tile,bench_cycles,3642
ffe_tile,bench_sustained_end_ns,3222.96
ffe_tile,bench_sustained_start_ns,556.847
ffe_tile,bench_symbols_per_cycle,24
ffe_tile,cell_area_um2,2943.09
ffe_tile,core_area_um2,4935.62
ffe_tile,die_area_um2,5263.38
ffe_tile,excepted_endpoints,0
ffe_tile,exceptions,2
ffe_tile,hold_slack_ns,0.011295
ffe_tile,period_ns,0.889
ffe_tile,power_mw,16.2098
ffe_tile,setup_slack_ns,0.011018
ffe_tile,synth_cells,22440
ffe_tile,timed_endpoints,9832
ffe_tile,wire_length_um,124237
