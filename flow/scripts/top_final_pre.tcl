# Top before the final report

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves them at zero, which stops the drop analysis of the
# final report. Both layers carry only the power grid.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Give every row height of the core a row
# The floorplan makes rows only where the top's cells may stand, which leaves
# none across the tile rows. OpenROAD's placement check builds its grid from
# the rows and stops on a row height that has none, so the final database
# takes empty rows there over the core's width. No cell moves.
set block [ord::get_db_block]
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set row_height [$site getHeight]
lassign [$first_row getOrigin] row_x first_y
set existing {}
foreach row [$block getRows] {
  lappend existing [lindex [$row getOrigin] 1]
}
set added 0
set core [$block getCoreArea]
for { set y $first_y } { $y + $row_height <= [$core yMax] } { incr y $row_height } {
  if { [lsearch -exact $existing $y] >= 0 } {
    continue
  }
  set orient [expr { (($y - $first_y) / $row_height) % 2 ? "MX" : "R0" }]
  odb::dbRow_create $block ROW_TILES_$added $site $row_x $y $orient HORIZONTAL \
    [$first_row getSiteCount] [$site getWidth]
  incr added
}
puts "Added $added empty rows across the tile rows."
