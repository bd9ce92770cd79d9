name,figure,value
nr_engine,bench_cycles,9063
nr_engine,bench_group_cycles,1928
nr_engine,cell_area_um2,7430.36
nr_engine,core_area_um2,262306
nr_engine,die_area_um2,267085
nr_engine,excepted_endpoints,2
nr_engine,exceptions,3
nr_engine,hold_slack_ns,0.006188
nr_engine,max_delays_ns,1.25
nr_engine,period_ns,1.25
nr_engine,power_mw,169.312
nr_engine,setup_slack_ns,0.016312
nr_engine,synth_cells,26675
nr_engine,timed_endpoints,35128
nr_engine,wire_length_um,1.54455e+06
nr_tile,bench_cycles,9063
nr_tile,bench_group_cycles,1928
nr_tile,cell_area_um2,7064.21
nr_tile,core_area_um2,10945.5
nr_tile,die_area_um2,11430.7
nr_tile,excepted_endpoints,0
nr_tile,exceptions,2
nr_tile,hold_slack_ns,0.005487
nr_tile,period_ns,1.25
nr_tile,power_mw,12.607
nr_tile,setup_slack_ns,0.023811
nr_tile,synth_cells,42237
nr_tile,timed_endpoints,28894
nr_tile,wire_length_um,324647
