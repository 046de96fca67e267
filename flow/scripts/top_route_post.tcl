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

# Give each input port that lost its buffer a buffer of its own again
# Every switching port needs a buffer between it and the logic. The repairs
# before routing may rebuild a cone so that the port's net feeds logic
# straight (nine record inputs in run top-31). A new buffer after the port
# takes over all its loads, and dont_touch keeps it through the repair below.
set block [ord::get_db_block]
set rebuffered {}
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_name $port]]
  set net [$bterm getNet]
  if { $net == "NULL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { $bare } {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_buffered]
    set_dont_touch $buffer
    lappend rebuffered [get_name $port]
  }
}
puts "Input ports given a buffer again: [llength $rebuffered] ($rebuffered)"

# Time the inputs' hold and the scan outputs' setup harder for the repair
# Flat timing counts the port budgets from the mean arrival over the registers
# of both levels, which lay 6 ps before the top's own in run top-35. There the
# record inputs missed hold by up to 6 ps and the scan outputs on clk missed
# setup by up to 15 ps, while the top alone passed. At the fast corner of
# top-40 that mean lay 10.9 ps before the top's own, and the response inputs,
# which had no margin, came within 1.1 ps of a hold miss. In run top-45 flat
# timing read rec_release[0] and rec_release[2] late by 36.5 and 22.5 ps,
# while sign-off passed them: both levels' mean lay at a register on another
# branch of the tree than the one that these outputs' flops and the top's
# mean share. In run top-56 the mean over both levels lay 14.2 ps after the
# top's own at the slow corner, and flat timing read the record inputs' setup
# missed by 7.5 ps where sign-off passed them. The repair sees every clk
# input's hold and setup, and the scan and release outputs' setup, harder by
# the margins in ps, and the constraints are read again after it.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# Count every port budget from the routed tree's mean arrival
# The stage's constraints count them from the register that stood at the mean
# when the tree was built. On the routed tree of run top-42 its late arrival
# at the slow corner came 9.5 ps before that of the register at the routed
# mean, which sign-off counts from, and the repair saw the record inputs'
# setup met by 4.3 ps where sign-off read it missed by 5.5 ps.
read_sdc $::env(LAYOUT_SDC)
set outside [at_mean_arrival clk]
if { [lsearch -exact $outside -reference_pin] < 0 } {
  utl::error FLW 962 "The mean clock arrival has no reference pin: $outside"
}
set other_in [get_ports {frsp_valid[*] frsp_data[*] blk_ready[*] attr_ready[*]}]
set flat_out [get_ports {rec_release[*]}]
for { set chain 0 } { $chain < 61 } { incr chain } {
  lappend other_in [get_ports "scan_in\[$chain\]"]
  lappend flat_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -min [expr { -$::env(TOP_FLAT_HOLD_MARGIN) }] [get_ports {rec_valid[*] rec_data[*]}]
set_input_delay {*}$outside -min [expr { -$::env(TOP_FLAT_PORT_HOLD_MARGIN) }] $other_in
set_output_delay {*}$outside -max [expr { 365 + $::env(TOP_FLAT_SETUP_MARGIN) }] $flat_out
set_input_delay {*}$outside -max [expr { 455 + $::env(TOP_FLAT_INPUT_SETUP_MARGIN) }] [get_ports {rec_valid[*] rec_data[*]}]
set_input_delay {*}$outside -max [expr { 410 + $::env(TOP_FLAT_INPUT_SETUP_MARGIN) }] [get_ports {frsp_valid[*] frsp_data[*]}]
set_input_delay {*}$outside -max [expr { 365 + $::env(TOP_FLAT_INPUT_SETUP_MARGIN) }] [get_ports {blk_ready[*] attr_ready[*]}]

# Repair the scan enable's tree and the timing on extracted wires, and route again
source $::env(ROUTED_REPAIR_TCL)

# Read the constraints again
read_sdc $::env(LAYOUT_SDC)
