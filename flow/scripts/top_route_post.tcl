# Top after detailed routing

# Delay the APB reset ahead of its synchronizer's asynchronous resets
# In shift mode presetn is the tester's input and reaches the synchronizer's
# reset pins straight from the port; their removal check missed by up to 36 ps
# (run top-27). Six buffers ahead of the two pins add about 50 ps at the fast
# corner, and dont_touch keeps the repair from taking them out again.
set reset_pins [get_pins u_apb_reset_sync/*/RESETN]
if { [llength $reset_pins] != 2 } {
  utl::error FLW 961 "Found [llength $reset_pins] reset pins in the APB reset synchronizer, not 2."
}
for { set stage 0 } { $stage < $::env(TOP_RESET_DELAY_STAGES) } { incr stage } {
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $reset_pins \
    -buffer_name apb_reset_delay_$stage -net_name apb_reset_delay_$stage]
  set_dont_touch $buffer
}

# Repair the scan enable's tree and the timing on extracted wires, and route again
source $::env(ROUTED_REPAIR_TCL)
