# Tile before global routing

# Apply the hold repair settings
source $::env(HOLD_REPAIR_TCL)
