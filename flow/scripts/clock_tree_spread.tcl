# Spread the clock tree's cells over neighbouring rows

# The tree builder puts the cells of one level at one height, and the
# legalizer then lines them up in one row: in run top-28, 311 of the top's
# 1,049 tree cells stood on the rails at y = 212.2 to 212.5 um, which carried
# 1.4 mW, thirty times a typical rail of the strip, and dropped 6.8% of the
# supply. Each row's tree cells, taken from west to east, move in turn by 0,
# +2, -2, +4, -4 and so on rows up to CLOCK_TREE_SPREAD_ROWS, to rows that
# reach them outside the placement guides, so that each rail carries a share
# of them. The lined-up rows stood at the guides' edges, so most cells move
# away from the guide that they border. A move of two rows
# changes both rails of a cell and keeps its orientation. Moves are of about
# a micron, small beside the tree's wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span $::env(CLOCK_TREE_SPREAD_ROWS)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The stretches of row at each height
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
# The placement guides, which keep their rows for their own cells
set guides {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend guides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc spread_row_reaches { row_spans guides y x0 x1 height } {
  if { ![dict exists $row_spans $y] } {
    return 0
  }
  foreach guide $guides {
    lassign $guide gx0 gy0 gx1 gy1
    if { $x1 > $gx0 && $x0 < $gx1 && $y + $height > $gy0 && $y < $gy1 } {
      return 0
    }
  }
  foreach stretch [dict get $row_spans $y] {
    lassign $stretch low high
    if { $x0 >= $low && $x1 <= $high } {
      return 1
    }
  }
  return 0
}

# The tree's cells by row
set rows [dict create]
foreach inst [$block getInsts] {
  if { [string match clkbuf* [$inst getName]] && ![[$inst getMaster] isBlock] } {
    dict lappend rows [lindex [$inst getLocation] 1] $inst
  }
}
set offsets {0}
for { set step 2 } { $step <= $span } { incr step 2 } {
  lappend offsets $step [expr { -$step }]
}

set moved 0
set cells 0
set busiest 0
dict for { y insts } $rows {
  set busiest [expr { max($busiest, [llength $insts]) }]
  set order [lsort -command { apply { { a b } {
    expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }
  } } } $insts]
  set turn 0
  foreach inst $order {
    incr cells
    lassign [$inst getLocation] x
    set x1 [expr { $x + [[$inst getMaster] getWidth] }]
    # Take the next offset in turn whose row reaches the cell
    for { set tries 0 } { $tries < [llength $offsets] } { incr tries } {
      set offset [lindex $offsets [expr { ($turn + $tries) % [llength $offsets] }]]
      set target [expr { $y + $offset * $row_height }]
      if { [spread_row_reaches $row_spans $guides $target $x $x1 [[$inst getMaster] getHeight]] } {
        break
      }
      set offset 0
    }
    incr turn
    if { $offset != 0 && [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      $inst setLocation $x [expr { $y + $offset * $row_height }]
      incr moved
    }
  }
}
puts "Clock tree spread: moved $moved of $cells tree cells by up to $span rows; at most $busiest stood in one row."
detailed_placement
