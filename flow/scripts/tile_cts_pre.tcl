# Tile clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the root clock gate
# It is the one gate whose clock input is the clock port's own net.
set clock_net [[$block findBTerm clk] getNet]
set root ""
foreach iterm [$clock_net getITerms] {
  if { [[$iterm getMTerm] getName] == "CLK" && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    set root [$iterm getInst]
  }
}
if { $root == "" } {
  utl::error FLW 941 "No clock gate hangs on the clock port."
}

# Move the root gate under the clock pin
# The gate's output then carries the whole tree, and the ungated net from
# the pin stays a few microns long, as the clocking plan assumes.
set pin_box [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$pin_box getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width [[$root getMaster] getWidth]
$root setLocation [expr { $pin_x - $width / 2 }] [expr { [$core yMax] - 2 * $row_height }]
$root setPlacementStatus PLACED
detailed_placement
$root setPlacementStatus FIRM
set box [$root getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
puts [format "Root clock gate %s at (%.2f, %.2f) um, %.2f um from the clock pin" [$root getName] \
  [expr { double($x0) / $dbu }] [expr { double($y0) / $dbu }] \
  [expr { double(abs(($x0 + $x1) / 2 - $pin_x) + abs([$pin_box yMin] - $y1)) / $dbu }]]

# Estimate clock wires on M5
# The platform's default resistance per micron fits the lower layers, where
# the tree's trunk does not run.
set_wire_rc -clock -layer M5

# Apply the hold repair settings to the repair after the tree
source $::env(HOLD_REPAIR_TCL)
