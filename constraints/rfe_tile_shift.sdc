# Raster tile, scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
# Hold scan_en high, because the chains shift and the root gate is held open by its test enable
set_case_analysis 1 [get_ports scan_en]

# Hold test_mode high, because the reset synchronizer is bypassed and the tester drives the reset
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
# Leave the driver out when the timing views are written, because the views would count its delay into every arc
if {![info exists ::env(TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Tester timing from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ports on clk
# Inputs from the top's ports may change 12 ps before the mean arrival, and
# those launched by a top flop 20 ps after it, as in functional mode.
set tile_in [get_ports {scan_en test_mode scan_in[*] blk_ready attr_ready}]
set_input_delay {*}$outside -max 4000 $tile_in
set_input_delay {*}$outside -min -12 $tile_in

set top_flop_in [get_ports {rec_valid rec_data[*] rec_cluster[*] freq_credit frsp_valid frsp_entry[*] frsp_data[*] cfg_mask[*] cfg_beats[*]}]
set_input_delay {*}$outside -max 4000 $top_flop_in
set_input_delay {*}$outside -min 20 $top_flop_in

set tile_out [get_ports {scan_out[*] rec_credit rec_done freq_valid freq_data[*] freq_bank[*] blk_valid blk_data[*] attr_valid attr_data[*]}]
set_output_delay {*}$outside -max 4000 $tile_out
set_output_delay {*}$outside -min 0 $tile_out

# Asynchronous reset
# Bound the core reset to one clk period, because it reaches the registers through the synchronizer bypass at any time
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]

# Drop the hold check of the core reset, because the tester holds it steady while the chains shift
set_false_path -hold -from [get_ports rst_n]
