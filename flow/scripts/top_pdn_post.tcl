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

# Remove the stacks under the other straps
# A stack is its vias from M2 up to M7 and the pads that it leaves on M3 to M6,
# where this grid has no straps of its own.
set removed 0
set kept 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
        if { $level < 2 || $level > 6 } {
          continue
        }
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
        if { $level < 3 || $level > 6 } {
          continue
        }
      }
      if { [$box yMin] < $strip_low } {
        continue
      }
      set strap [expr { ([$box xMin] + [$box xMax]) / 2 / $strap_pitch }]
      set rail [expr { ([$box yMin] + [$box yMax]) / 2 / $rail_pitch }]
      if { ($strap + $rail) % $step == 0 } {
        incr kept
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "Strip power vias and pads: removed $removed, kept $kept, one strap in $step of each rail above y = [expr { double($strip_low) / $dbu }] um."
