# Two-level timing case, tile, functional mode

# Clock
create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set earliest 60

# Record link
set record_in [get_ports {rec_valid rec_spare}]
set_input_delay {*}$outside -max 150 $record_in
set_input_delay {*}$outside -min $earliest $record_in

# Block link
set block_out [get_ports blk_valid]
set link_out {}
lappend link_out {*}$block_out
set_output_delay {*}[at_mean_arrival clk] -max 150 $link_out
set_output_delay {*}$outside -min 0 $link_out

# Spare input
# Drop the hold check of the spare input, because it feeds no register
set_false_path -hold -from [get_ports rec_spare]
