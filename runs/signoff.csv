name,figure,value
rfe_tile,bench_sustained_beats_per_cycle,5.19
rfe_tile,cell_area_um2,4671.85
rfe_tile,core_area_um2,7700.06
rfe_tile,die_area_um2,8083.81
rfe_tile,excepted_endpoints,216
rfe_tile,exceptions,8
rfe_tile,hold_slack_ns,0.008843
rfe_tile,max_delays_ns,0.909
rfe_tile,period_ns,0.909
rfe_tile,power_mw,6.96261
rfe_tile,setup_slack_ns,0.018012
rfe_tile,synth_cells,23966
rfe_tile,timed_endpoints,25571
rfe_tile,wire_length_um,132978
