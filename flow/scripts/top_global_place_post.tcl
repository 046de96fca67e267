# Top after the first global placement

# Apply the router's own settings, which the database keeps for later stages
source $::env(LAYOUT_SETTINGS_TCL)

# Stitch the chains by location, then count the strip's crossings
source [file join [file dirname [info script]] scan_stitch.tcl]
source $::env(TOP_BISECTION_TCL)
