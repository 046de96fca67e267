# Top power grid in the strip

# Thin the via stacks from the rails up to M7 above the tiles
# Each stack blocks a track of M4 and of M6 at its rail, and the strip's
# crossings run on those layers past every M7 strap. Each rail keeps the
# stacks of one strap in every TOP_STRIP_VIA_STEP, and the next rail of the
# net the stacks of the next strap, so that every strap blocks only that
# share of the tracks and every rail stays tied to its net's straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step $::env(TOP_STRIP_VIA_STEP)
set strap_pitch [expr { round(10.8 * $dbu) }]
set rail_pitch [expr { round(0.54 * $dbu) }]

# Find the top of the tile rows
set strip_low 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set strip_low [expr { max($strip_low, [[$inst getBBox] yMax]) }]
  }
}
set strip_low [expr { $strip_low + round($::env(TOP_TILE_HALO) * $dbu) }]

# A box's level, or -1 for what the thinning leaves alone
# A stack is its vias from M2 up to M7 and the pads that it leaves on M3 to M6,
# where this grid has no straps of its own.
proc strip_stack_level { box } {
  if { [$box isVia] } {
    set via [$box getTechVia]
    if { $via == "NULL" } {
      set via [$box getBlockVia]
    }
    set level [[$via getBottomLayer] getRoutingLevel]
    return [expr { $level < 2 || $level > 6 ? -1 : $level }]
  }
  set level [[$box getTechLayer] getRoutingLevel]
  return [expr { $level < 3 || $level > 6 ? -1 : $level }]
}

# Find each net's first and last strap in the strip
# A rail's stacks at these straps keep its ends, which run from the last
# stack to the die's edge, from hanging 30 um or more on the thin rails
# alone (run top-30: 2.9% of drop at the east edge).
foreach net_name {VDD VSS} {
  set first($net_name) ""
  set last($net_name) ""
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [strip_stack_level $box] < 0 || [$box yMin] < $strip_low } {
        continue
      }
      set strap [expr { ([$box xMin] + [$box xMax]) / 2 / $strap_pitch }]
      if { $first($net_name) eq "" || $strap < $first($net_name) } {
        set first($net_name) $strap
      }
      if { $last($net_name) eq "" || $strap > $last($net_name) } {
        set last($net_name) $strap
      }
    }
  }
}

# Remove the stacks under the other straps
set removed 0
set kept 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [strip_stack_level $box] < 0 || [$box yMin] < $strip_low } {
        continue
      }
      set strap [expr { ([$box xMin] + [$box xMax]) / 2 / $strap_pitch }]
      set rail [expr { ([$box yMin] + [$box yMax]) / 2 / $rail_pitch }]
      if { ($strap + $rail) % $step == 0 || $strap == $first($net_name) || $strap == $last($net_name) } {
        incr kept
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "Strip power vias and pads: removed $removed, kept $kept, one strap in $step of each rail and each net's first and last strap above y = [expr { double($strip_low) / $dbu }] um."
