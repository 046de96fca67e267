# Routed timing repair

# Repair the scan enable's tree for slew on extracted wires
# The functional constraints hold scan_en at 0, so the timer sees no slew on
# its tree and no repair takes it on; 17 scan enable pins were over their
# slew limit in sign-off (run top-28). The case analysis is lifted for one
# round without hold repair, then set again.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -case_ports] -skip_hold -rounds 1
set_case_analysis 0 [get_ports scan_en]

# Repair setup, hold and slew on extracted wires, then route and extract again
# The router undoes a round that ends worse. The margins cover the gap
# between this extraction and sign-off's.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -case_ports] -setup_margin 5 -hold_margin 10
