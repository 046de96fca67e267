name,figure,value
rfe_tile,bench_one_tile_fetch_window_from_ns,1944.81
rfe_tile,bench_one_tile_fetch_window_to_ns,2213.87
rfe_tile,bench_one_tile_stream_window_from_ns,1289.42
rfe_tile,bench_one_tile_stream_window_to_ns,1471.22
rfe_tile,bench_peak_window_from_ns,571.308
rfe_tile,bench_peak_window_to_ns,1036.72
rfe_tile,bench_sustained_beats_per_cycle,5.19
rfe_tile,bench_sustained_window_from_ns,694.932
rfe_tile,bench_sustained_window_to_ns,2512.93
rfe_tile,cell_area_um2,4604.42
rfe_tile,core_area_um2,7700.06
rfe_tile,die_area_um2,8083.81
rfe_tile,excepted_endpoints,220
rfe_tile,exceptions,8
rfe_tile,hold_slack_ns,0.001839
rfe_tile,max_delays_ns,0.909
rfe_tile,period_ns,0.909
rfe_tile,power_mw,13.2049
rfe_tile,setup_slack_ns,0.023651
rfe_tile,synth_cells,24039
rfe_tile,timed_endpoints,25573
rfe_tile,wire_length_um,133710
rfe_top,bench_one_tile_fetch_window_from_ns,1944.81
rfe_top,bench_one_tile_fetch_window_to_ns,2213.87
rfe_top,bench_one_tile_stream_window_from_ns,1289.42
rfe_top,bench_one_tile_stream_window_to_ns,1471.22
rfe_top,bench_peak_window_from_ns,571.308
rfe_top,bench_peak_window_to_ns,1036.72
rfe_top,bench_sustained_beats_per_cycle,5.19
rfe_top,bench_sustained_window_from_ns,694.932
rfe_top,bench_sustained_window_to_ns,2512.93
rfe_top,cell_area_um2,10697.3
rfe_top,core_area_um2,113173
rfe_top,die_area_um2,114662
rfe_top,excepted_endpoints,1832
rfe_top,exceptions,16
rfe_top,hold_slack_ns,0.007418
rfe_top,max_delays_ns,0.909
rfe_top,period_ns,0.909
rfe_top,power_mw,137.54
rfe_top,setup_slack_ns,0.007795
rfe_top,synth_cells,43575
rfe_top,timed_endpoints,59353
rfe_top,wire_length_um,1.36485e+06
