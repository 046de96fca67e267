# Raster front end top, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
# Hold scan_en high, because the chains shift and every clock gate is held open by its test enable
set_case_analysis 1 [get_ports scan_en]

# Hold test_mode high, because the reset synchronizers are bypassed and the tester drives the resets
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tester timing from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Ports on clk
set scan_clk_in {}
set scan_clk_out {}
for {set chain 0} {$chain < 61} {incr chain} {
    lappend scan_clk_in [get_ports "scan_in\[$chain\]"]
    lappend scan_clk_out [get_ports "scan_out\[$chain\]"]
}
set core_in [get_ports {scan_en test_mode rec_valid[*] rec_data[*] frsp_valid[*] frsp_data[*] blk_ready[*] attr_ready[*]}]
lappend core_in {*}$scan_clk_in
set core_out [get_ports {rec_ready[*] rec_release[*] freq_valid[*] freq_data[*] blk_valid[*] blk_data[*] attr_valid[*] attr_data[*]}]
lappend core_out {*}$scan_clk_out

set_input_delay {*}$outside -max 4000 $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max 4000 $core_out
set_output_delay {*}$outside -min 0 $core_out

# Ports on pclk
set apb_in [get_ports {scan_in[61] paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {scan_out[61] prdata[*] pready pslverr}]

set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# Crossings between pclk and clk
# Bound the commit request, the staged map and beats it qualifies, and the status bits to one clk period,
# because every such path ends in a synchronizer or in a register that a synchronized handshake loads
# The bound starts at the registers, so that it leaves the tester's resets to their own input times
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks clk]

# Drop the hold check from pclk to clk, because the tester's two clocks have no fixed phase
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Bound the acknowledge and the synchronized status copies to one clk period, for the same reason
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk]

# Drop the hold check from clk to pclk, because the tester's two clocks have no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Resets
# Time the core reset as a tester input on clk, because test mode passes it
# around the synchronizer straight to the registers, and the tester changes it
# only at its own input time of a shift cycle
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Time the APB reset as a tester input on pclk, for the same reason
set_input_delay {*}$apb_outside -max 4000 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]
