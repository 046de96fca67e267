# Timing repair after the clock tree

# Spread the tree's cells where the level asks for it
if { [info exists ::env(CLOCK_TREE_SPREAD_ROWS)] && $::env(CLOCK_TREE_SPREAD_ROWS) > 0 } {
  source [file join [file dirname [info script]] clock_tree_spread.tcl]
}

# Read the constraints again
# The port budgets count from the mean clock arrival, which needs the built
# tree. The flow has dropped its own path to the constraints by this stage.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the tiles' clocks to the latest tile's where the level asks for it
if { [info exists ::env(TOP_TILE_CLOCK_SPREAD)] } {
  source [file join [file dirname [info script]] tile_clock_balance.tcl]
}

# Repair setup and hold, and legalize
repair_timing_helper
detailed_placement
check_placement

# Report the tree
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
