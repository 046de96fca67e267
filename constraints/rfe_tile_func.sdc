# Raster tile, functional mode

# Clock
create_clock -name clk -period 909 [get_ports clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
# Hold scan_en low, because the chains never shift in functional mode and the root gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# Hold test_mode low, so that the reset synchronizer is in the reset path
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# Leave the driver out when the timing views are written, because the views would count its delay into every arc
if {![info exists ::env(TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Earliest input changes
# A top flop launches every record, fetch and configuration input, and its
# clock-to-output and route kept each at least 26.6 ps after the tile's mean
# arrival at the fast corner in flat timing of the top (run top-32). The ready,
# scan and test inputs come straight from the top's ports, whose delays count
# from the mean over all registers, and a tile placement's own mean arrival lay
# up to about 12 ps later there.
set top_flop_min 20
set top_port_min -12

# Record link
set record_in [get_ports {rec_data[*] rec_cluster[*]}]
set_input_delay {*}$outside -max 545 $record_in
set_input_delay {*}$outside -min $top_flop_min $record_in

# Give rec_valid the shorter budget of the root gate's enable, whose clock runs ahead of the registers,
# and of the record queue's write enable
set_input_delay {*}$outside -max 300 [get_ports rec_valid]
set_input_delay {*}$outside -min $top_flop_min [get_ports rec_valid]

set record_out [get_ports {rec_credit rec_done}]
set_output_delay {*}$outside -max 545 $record_out
set_output_delay {*}$outside -min 0 $record_out

# Fetch requests and responses
set fetch_in [get_ports {freq_credit frsp_data[*]}]
set_input_delay {*}$outside -max 545 $fetch_in
set_input_delay {*}$outside -min $top_flop_min $fetch_in

# Give the response's valid and entry the shorter budget of the return buffer's write decode
set response_select [get_ports {frsp_valid frsp_entry[*]}]
set_input_delay {*}$outside -max 300 $response_select
set_input_delay {*}$outside -min $top_flop_min $response_select

set fetch_out [get_ports {freq_valid freq_data[*] freq_bank[*]}]
set_output_delay {*}$outside -max 545 $fetch_out
set_output_delay {*}$outside -min 0 $fetch_out

# Configuration
set config_in [get_ports {cfg_mask[*] cfg_beats[*]}]
set_input_delay {*}$outside -max 545 $config_in
set_input_delay {*}$outside -min $top_flop_min $config_in

# Fine-rasterizer links
# Give the ready inputs the budget of the top's port and route, which leaves the skid control the rest
set raster_in [get_ports {blk_ready attr_ready}]
set_input_delay {*}$outside -max 475 $raster_in
set_input_delay {*}$outside -min $top_port_min $raster_in

set raster_out [get_ports {blk_valid blk_data[*] attr_valid attr_data[*]}]
set_output_delay {*}$outside -max 545 $raster_out
set_output_delay {*}$outside -min 0 $raster_out

# Scan
set scan_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 545 $scan_in
set_input_delay {*}$outside -min $top_port_min $scan_in

set scan_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 545 $scan_out
set_output_delay {*}$outside -min 0 $scan_out

# Asynchronous reset
# Bound the core reset to one clk period, because it is asserted at any time and released through the synchronizer
# The bound ends at the synchronizer's clear pins, where the recovery check applies, since the timer carries no
# arrival through a flop's clear arc. The fall of blk_valid and attr_valid after rst_n falls is therefore not timed
# as one path: the stretch from the synchronizer through their reset gates to the ports is timed only as a clk path
# from the synchronizer's clock pin, against their output budget
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]

# Drop the hold check of the core reset, because its release is synchronized
set_false_path -hold -from [get_ports rst_n]
