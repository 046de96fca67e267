# Top before global routing

# Keep a quarter of M2 and a fifth of M3 for pin access, and little of the upper layers
# The strip's crossings run on M4 and M6, which hold no cell pins. Set here and
# not in the floorplan, so that placement does not read them.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.05

# Apply the router's own settings
source $::env(LAYOUT_SETTINGS_TCL)

# Pad only the ends that miss hold
source $::env(HOLD_REPAIR_TCL)
