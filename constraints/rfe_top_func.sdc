# Raster front end top, functional mode

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
# Hold scan_en low, because the chains never shift in functional mode
set_case_analysis 0 [get_ports scan_en]

# Hold test_mode low, so that the reset synchronizers are in the reset path
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Cluster record links
set record_in [get_ports {rec_valid[*] rec_data[*]}]
set_input_delay {*}$outside -max 455 $record_in
set_input_delay {*}$outside -min 0 $record_in

set record_out [get_ports {rec_ready[*]}]
set_output_delay {*}$outside -max 455 $record_out
set_output_delay {*}$outside -min 0 $record_out

# Batch release
set release_out [get_ports {rec_release[*]}]
set_output_delay {*}$outside -max 365 $release_out
set_output_delay {*}$outside -min 0 $release_out

# Fetch requests
set request_out [get_ports {freq_valid[*] freq_data[*]}]
set_output_delay {*}$outside -max 410 $request_out
set_output_delay {*}$outside -min 0 $request_out

# Fetch responses
set response_in [get_ports {frsp_valid[*] frsp_data[*]}]
set_input_delay {*}$outside -max 410 $response_in
set_input_delay {*}$outside -min 0 $response_in

# Fine-rasterizer links
set raster_in [get_ports {blk_ready[*] attr_ready[*]}]
set_input_delay {*}$outside -max 365 $raster_in
set_input_delay {*}$outside -min 0 $raster_in

set raster_out [get_ports {blk_valid[*] blk_data[*] attr_valid[*] attr_data[*]}]
set_output_delay {*}$outside -max 365 $raster_out
set_output_delay {*}$outside -min 0 $raster_out

# Scan ports on clk
set scan_clk_in {}
set scan_clk_out {}
for {set chain 0} {$chain < 61} {incr chain} {
    lappend scan_clk_in [get_ports "scan_in\[$chain\]"]
    lappend scan_clk_out [get_ports "scan_out\[$chain\]"]
}
lappend scan_clk_in {*}[get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 365 $scan_clk_in
set_input_delay {*}$outside -min 0 $scan_clk_in
set_output_delay {*}$outside -max 365 $scan_clk_out
set_output_delay {*}$outside -min 0 $scan_clk_out

# Scan chain on pclk
set scan_pclk_in [get_ports {scan_in[61]}]
set scan_pclk_out [get_ports {scan_out[61]}]
set_input_delay {*}$apb_outside -max 365 $scan_pclk_in
set_input_delay {*}$apb_outside -min 0 $scan_pclk_in
set_output_delay {*}$apb_outside -max 365 $scan_pclk_out
set_output_delay {*}$apb_outside -min 0 $scan_pclk_out

# APB
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb_outside -max 5000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in

set apb_out [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_outside -max 5000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# Crossings between pclk and clk
# Bound the commit request, the staged map and beats it qualifies, and the status bits to one clk period,
# because every such path ends in a synchronizer or in a register that a synchronized handshake loads
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Drop the hold check from pclk to clk, because the two clocks have no fixed phase
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Bound the acknowledge and the synchronized status copies to one clk period, for the same reason
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Drop the hold check from clk to pclk, because the two clocks have no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
# Bound the core reset to one clk period, because it is asserted at any time and released through synchronizers
# The bound ends at the clear pins of the top's reset synchronizers, where the recovery check applies, since the
# timer carries no arrival through a flop's clear arc; each tile's constraints bound rst_n inside the tile. The fall
# of rec_ready, rec_release, freq_valid, blk_valid and attr_valid after rst_n falls is therefore not timed as one
# path: the stretch from each synchronizer through the reset gate to the port is timed only as a clk path from the
# synchronizer's clock pin, against the port's output budget (for blk_valid and attr_valid the synchronizer and
# gate are in the tile, and the top times the stretch through the tile's timing view)
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]

# Drop the hold check of the core reset, because its release is synchronized in each clock domain
set_false_path -hold -from [get_ports rst_n]

# Bound the APB reset to one clk period, because it is asserted at any time and released through a synchronizer
set_max_delay 909 -ignore_clock_latency -from [get_ports presetn]

# Drop the hold check of the APB reset, because its release is synchronized on pclk
set_false_path -hold -from [get_ports presetn]
