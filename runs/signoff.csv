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
rfe_tile,cell_area_um2,4589.84
rfe_tile,core_area_um2,7700.06
rfe_tile,die_area_um2,8083.81
rfe_tile,excepted_endpoints,216
rfe_tile,exceptions,8
rfe_tile,hold_slack_ns,0.002045
rfe_tile,max_delays_ns,0.909
rfe_tile,period_ns,0.909
rfe_tile,power_mw,13.3132
rfe_tile,setup_slack_ns,0.017835
rfe_tile,synth_cells,23966
rfe_tile,timed_endpoints,25571
rfe_tile,wire_length_um,132213
rfe_top,bench_one_tile_fetch_window_from_ns,1944.81
rfe_top,bench_one_tile_fetch_window_to_ns,2213.87
rfe_top,bench_one_tile_stream_window_from_ns,1289.42
rfe_top,bench_one_tile_stream_window_to_ns,1471.22
rfe_top,bench_peak_window_from_ns,571.308
rfe_top,bench_peak_window_to_ns,1036.72
rfe_top,bench_sustained_beats_per_cycle,5.19
rfe_top,bench_sustained_window_from_ns,694.932
rfe_top,bench_sustained_window_to_ns,2512.93
rfe_top,cell_area_um2,10608.7
rfe_top,core_area_um2,113173
rfe_top,die_area_um2,114662
rfe_top,excepted_endpoints,1825
rfe_top,exceptions,16
rfe_top,hold_slack_ns,0.007521
rfe_top,max_delays_ns,0.909
rfe_top,period_ns,0.909
rfe_top,power_mw,138.081
rfe_top,setup_slack_ns,0.026289
rfe_top,synth_cells,43411
rfe_top,timed_endpoints,59301
rfe_top,wire_length_um,1.34167e+06
