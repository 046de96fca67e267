# Top power grid in the strip

# Thin the via stacks from the M3 straps up to M7 above the tiles
# Each stack blocks a track of M4 and of M6 at its rail, and the strip's
# crossings run on those layers past every M7 strap. Each rail keeps the
# stacks of one strap in every TOP_STRIP_VIA_STEP, and the next rail of the
# net the stacks of the next strap. The M3 straps beside the M7 straps join
# every rail of their net, so that a rail reaches a stack at each strap.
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
# A stack is its vias from M3 up to M7 and the pads that it leaves on M4 to M6,
# where this grid has no straps of its own. The rails' vias to M3 stay.
proc strip_stack_level { box } {
  if { [$box isVia] } {
    set via [$box getTechVia]
    if { $via == "NULL" } {
      set via [$box getBlockVia]
    }
    set level [[$via getBottomLayer] getRoutingLevel]
    return [expr { $level < 3 || $level > 6 ? -1 : $level }]
  }
  set level [[$box getTechLayer] getRoutingLevel]
  return [expr { $level < 4 || $level > 6 ? -1 : $level }]
}

# Keep the M3 straps in the strip alone
# Below the strip they would take M3 tracks from the channels and the margins,
# whose rails keep every stack. Their rail vias there go too: the stacks' own
# vias onto M3 span 0.5 um and stay.
set m3 [[ord::get_db_tech] findLayer M3]
set trimmed 0
set stray 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box yMin] >= $strip_low } {
        continue
      }
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via ne "NULL" && [[$via getBottomLayer] getRoutingLevel] == 2 && [$box getDX] < round(0.2 * $dbu) } {
          odb::dbSBox_destroy $box
          incr stray
        }
        continue
      }
      if { [$box getTechLayer] ne $m3 || [$box getDY] < 4 * $rail_pitch } {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      odb::dbSBox_destroy $box
      if { $y1 > $strip_low } {
        odb::dbSBox_create $swire $m3 $x0 $strip_low $x1 $y1 STRIPE
      }
      incr trimmed
    }
  }
}
puts "Strip M3 straps: $trimmed trimmed to the strip above y = [expr { double($strip_low) / $dbu }] um, $stray rail vias removed below it."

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
