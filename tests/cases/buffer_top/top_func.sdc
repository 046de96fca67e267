# Buffer class case, functional mode

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 455 [get_ports {rec_data[*] scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {rec_data[*] scan_in[*] scan_en}]
set_output_delay {*}$outside -max 365 [get_ports {blk_valid scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {blk_valid scan_out[*]}]
