# Routed timing repair

# Repair setup, hold and slew on extracted wires, then route and extract again
# The router undoes a round that ends worse. The margins cover the gap
# between this extraction and sign-off's. The scan enable is under case
# analysis in the functional constraints, so its buffer tree is repaired
# only when repair_design is told to take such ports too.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -case_ports] -setup_margin 5 -hold_margin 10
