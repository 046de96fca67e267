# Floorplan and scan check

# Read the options
# LEVEL is tile or top, DEF_FILE the placed layout, FLOW_CONFIG the level's
# layout settings. CHECKS narrows the run to some of the checks.
set level $::env(LEVEL)
set def_file $::env(DEF_FILE)
set config_file $::env(FLOW_CONFIG)
set all_checks {settings utilization slvt keepouts channels bisection pins orientation scan}
set checks $all_checks
if { [info exists ::env(CHECKS)] } {
  set checks $::env(CHECKS)
}
set utilization_target 58.0
set utilization_tolerance 2.0
set channel_limit 12.0
set slvt_limit 32.0
set expected_layer(tile) M6
set expected_layer(top) M7
set expected_chains(tile) 6
set failures 0

if { $level ni {tile top} } {
  puts "FAIL options: LEVEL is '$level', expected tile or top"
  exit 1
}

proc pass { check text } {
  puts "PASS $check: $text"
}

proc fail { check text } {
  incr ::failures
  puts "FAIL $check: $text"
}

proc info_line { check text } {
  puts "INFO $check: $text"
}

# Read the layout settings
# Each plain assignment of the make file is taken as written, the first one winning.
proc read_config { path } {
  set settings [dict create]
  set stream [open $path]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*(?:\?=|:=|=)\s*(.*?)\s*$} $line -> name value] } {
      if { ![dict exists $settings $name] } {
        dict set settings $name $value
      }
    }
  }
  close $stream
  return $settings
}

proc setting { name } {
  if { ![dict exists $::settings $name] } {
    fail settings "$name is not set in $::config_file"
    return ""
  }
  return [dict get $::settings $name]
}

set settings [read_config $config_file]
puts "Checking the $level layout $def_file against $config_file"

# Read the kit and the layout
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if { $level eq "top" } {
  read_lef $::env(TILE_LEF)
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns { value } {
  return [expr { double($value) / $::dbu }]
}

proc is_filler { master } {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# Name the checks that hold at the other level only
set top_only {keepouts channels bisection orientation}
foreach check $checks {
  if { $level eq "tile" && $check in $top_only } {
    info_line $check "a target of the top, not of the tile"
  } elseif { $level eq "top" && $check eq "utilization" } {
    info_line $check "a target of the tile, not of the top"
  } elseif { $check ni $all_checks } {
    fail options "unknown check $check"
  }
}

# Sort the instances
# Cells count toward utilization with taps and end caps, fill and decap aside.
# Logic cells are the placed cells that are neither taps nor end caps.
set tiles {}
set cells {}
set logic {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    lappend tiles $inst
    continue
  }
  if { [is_filler $master] } {
    continue
  }
  lappend cells $inst
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    incr unplaced
  } elseif { ![regexp {WELLTAP|ENDCAP} [$master getType]] && ![regexp {^TAPCELL} [$master getName]] } {
    lappend logic $inst
  }
}
if { $unplaced > 0 } {
  info_line placement "$unplaced of [llength $cells] cells are not placed yet"
}

# Check the flow's settings
if { "settings" in $checks } {
  set top_layer [setting MAX_ROUTING_LAYER]
  if { $top_layer eq $expected_layer($level) } {
    pass settings "routing stops at $top_layer"
  } else {
    fail settings "MAX_ROUTING_LAYER is $top_layer, expected $expected_layer($level)"
  }
  if { $level eq "tile" } {
    # The core is sized below the target, since taps and repair add cells after sizing
    set target [setting TILE_UTILIZATION]
    if { $target ne "" && $target <= $utilization_target && $target >= $utilization_target - 5.0 } {
      pass settings "core sized for $target% before taps and repair"
    } else {
      fail settings "TILE_UTILIZATION is '$target', expected within 5 points below $utilization_target"
    }
    set chains [setting TILE_SCAN_CHAINS]
    if { $chains ne "" && $chains == $expected_chains(tile) } {
      pass settings "$chains scan chains asked for"
    } else {
      fail settings "TILE_SCAN_CHAINS is '$chains', expected $expected_chains(tile)"
    }
  } else {
    set channel [setting TOP_CHANNEL]
    if { $channel ne "" && $channel <= $channel_limit } {
      pass settings "channels planned at $channel um"
    } else {
      fail settings "TOP_CHANNEL is '$channel', limit $channel_limit um"
    }
    set row_channel [setting TOP_ROW_CHANNEL]
    if { $row_channel ne "" && $row_channel <= $channel_limit } {
      pass settings "row channel planned at $row_channel um"
    } else {
      fail settings "TOP_ROW_CHANNEL is '$row_channel', limit $channel_limit um"
    }
    set bound [setting TOP_CROSSING_BOUND]
    if { $bound ne "" && $bound <= 0.60 } {
      pass settings "strip crossing bound $bound"
    } else {
      fail settings "TOP_CROSSING_BOUND is '$bound', limit 0.60"
    }
  }
}

# Check the tile utilization
# Placed cells and taps over the core, fill and decap left out. The floorplan
# sizes the placed tile, so a routed tile's figure, with its clock tree and hold
# buffers, is reported beside it and not judged (UTILIZATION_ROUTED).
if { "utilization" in $checks && $level eq "tile" } {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  set core_area [expr { double([$core dx]) * [$core dy] }]
  set utilization [expr { 100.0 * $area / $core_area }]
  set text [format "%.1f%% of a %.1f x %.1f um core, target %.0f%% +/- %.0f" $utilization \
    [microns [$core dx]] [microns [$core dy]] $utilization_target $utilization_tolerance]
  if { [info exists ::env(UTILIZATION_ROUTED)] } {
    info_line utilization "$text, routed (the target holds for the placed tile)"
  } elseif { abs($utilization - $utilization_target) <= $utilization_tolerance } {
    pass utilization $text
  } else {
    fail utilization $text
  }
}

# Check the SLVT share
# Cells of each level count, the tiles at the top aside. Fill, decap and tap
# cells are left out, because they switch nothing and the flow picks their
# flavour, and so are end caps.
if { "slvt" in $checks } {
  set counted 0
  set slvt 0
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "BLOCK" } {
      continue
    }
    if { [is_filler $master] || [regexp {WELLTAP|ENDCAP} [$master getType]] || [regexp {^TAPCELL} [$master getName]] } {
      incr left_out
      continue
    }
    incr counted
    if { [regexp {_SL$} [$master getName]] } {
      incr slvt
    }
  }
  set share [expr { $counted > 0 ? 100.0 * $slvt / $counted : 0.0 }]
  set text [format "%d of %d cells are SLVT, %.1f%%, limit %.0f%%; %d fill, decap and tap cells left out" \
    $slvt $counted $share $slvt_limit $left_out]
  if { $counted == 0 } {
    fail slvt "no cell to count"
  } elseif { $share <= $slvt_limit } {
    pass slvt $text
  } else {
    fail slvt $text
  }
}

# Check the keep-outs
# No cell may sit in a tile's halo or in a hard placement blockage.
if { "keepouts" in $checks && $level eq "top" } {
  set halo [lindex [setting MACRO_PLACE_HALO] 0]
  if { $halo eq "" } {
    set halo 0
  }
  set margin [expr { round($halo * $dbu) }]
  set zones {}
  foreach inst $tiles {
    set box [$inst getBBox]
    lappend zones [list "halo of [$inst getName]" [expr { [$box xMin] - $margin }] \
      [expr { [$box yMin] - $margin }] [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
  set hard 0
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    incr hard
    set box [$blockage getBBox]
    lappend zones [list "blockage $hard" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set intruders 0
  foreach inst $logic {
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone name x0 y0 x1 y1
      if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
        incr intruders
        if { $intruders <= 5 } {
          puts "  [$inst getName] lies in the $name"
        }
        break
      }
    }
  }
  set text "[llength $logic] placed logic cells against [llength $tiles] halos of $halo um and $hard hard blockages"
  if { $intruders == 0 } {
    pass keepouts $text
  } else {
    fail keepouts "$intruders cells in keep-outs; $text"
  }
}

# Check the channel widths
if { "channels" in $checks && $level eq "top" } {
  set rows [dict create]
  foreach inst $tiles {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set widths {}
  foreach y [lsort -integer [dict keys $rows]] {
    set west [$core xMin]
    foreach tile [lsort -integer -index 0 [dict get $rows $y]] {
      lappend widths [list "row at [microns $y] um, from [microns $west] um" [expr { [lindex $tile 0] - $west }]]
      set west [lindex $tile 1]
    }
    lappend widths [list "row at [microns $y] um, east end" [expr { [$core xMax] - $west }]]
  }
  set row_edges [lsort -integer [dict keys $rows]]
  for { set k 1 } { $k < [llength $row_edges] } { incr k } {
    set below [lindex [dict get $rows [lindex $row_edges [expr { $k - 1 }]]] 0 2]
    lappend widths [list "between rows" [expr { [lindex $row_edges $k] - $below }]]
  }
  set worst 0
  foreach entry $widths {
    lassign $entry name width
    set worst [expr { max($worst, $width) }]
    if { $width <= 0 || [microns $width] > $channel_limit } {
      fail channels [format "%s: %.3f um, limit %.1f um" $name [microns $width] $channel_limit]
    }
  }
  if { [llength $tiles] == 0 } {
    fail channels "no tile found"
  } else {
    pass channels [format "%d channels measured, widest %.3f um, limit %.1f um" \
      [llength $widths] [microns $worst] $channel_limit]
  }
}

# Check the strip's crossings
# A net crosses a vertical cut when its pins lie on both sides and one of
# them lies in the strip. Each cut between two tile columns is judged, and so
# is the most crowded cut anywhere along the strip, against the horizontal
# tracks of M2, M4 and M6 in the strip.
if { "bisection" in $checks && $level eq "top" && $unplaced > 0 } {
  fail bisection "$unplaced cells are not placed, so the crossings can't be counted"
} elseif { "bisection" in $checks && $level eq "top" } {
  set strip_y 0
  set columns [dict create]
  foreach inst $tiles {
    set box [$inst getBBox]
    set strip_y [expr { max($strip_y, [$box yMax]) }]
    dict set columns [$box xMin] [$box xMax]
  }
  set strip_height [expr { [$die yMax] - $strip_y }]

  # Count the strip's tracks from the layout's track grids
  # An M2 track on a row edge lies under a supply rail and is left out.
  set row_edges [dict create]
  foreach row [$block getRows] {
    set origin [lindex [$row getOrigin] 1]
    dict set row_edges $origin 1
    dict set row_edges [expr { $origin + [[$row getSite] getHeight] }] 1
  }
  set tracks 0
  foreach name {M2 M4 M6} {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    if { $grid eq "NULL" } {
      fail bisection "the layout has no $name tracks, so the strip's tracks can't be counted"
      continue
    }
    foreach y [lsort -integer -unique [$grid getGridY]] {
      if { $y >= $strip_y && $y <= [$die yMax] && !($name eq "M2" && [dict exists $row_edges $y]) } {
        incr tracks
      }
    }
  }

  # Gather the span of each net that reaches the strip
  set spans {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set xs {}
    set in_strip 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        set box [[$iterm getInst] getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      lappend xs $x
      if { $y >= $strip_y } {
        set in_strip 1
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      if { [$box yMax] >= $strip_y } {
        set in_strip 1
      }
    }
    if { !$in_strip || [llength $xs] < 2 } {
      continue
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    if { $x1 > $x0 } {
      lappend spans [list $x0 $x1]
    }
  }

  # Judge one cut against the bound
  proc judge_cut { name x count tracks strip_height } {
    set bound [setting TOP_CROSSING_BOUND]
    set share [expr { $tracks > 0 ? double($count) / $tracks : 1.0 }]
    set text [format "%s at x = %.1f um: %d nets, %.1f%% of %d tracks on M2,M4,M6 in a strip of %.1f um" \
      $name [microns $x] $count [expr { 100.0 * $share }] $tracks [microns $strip_height]]
    if { $share <= $bound } {
      pass bisection $text
    } else {
      fail bisection "$text, bound [expr { 100.0 * $bound }]%"
    }
  }

  # Count the nets across each cut between tile columns
  set edges [lsort -integer -stride 2 -index 0 $columns]
  if { [llength $edges] < 4 } {
    fail bisection "[expr { [llength $edges] / 2 }] tile columns found, so there is no cut between columns"
  }
  for { set k 2 } { $k < [llength $edges] } { incr k 2 } {
    set cut [expr { ([lindex $edges [expr { $k - 1 }]] + [lindex $edges $k]) / 2 }]
    set count 0
    foreach span $spans {
      if { [lindex $span 0] < $cut && [lindex $span 1] > $cut } {
        incr count
      }
    }
    judge_cut "cut between columns [expr { $k / 2 - 1 }] and [expr { $k / 2 }]" $cut $count $tracks $strip_height
  }

  # Sweep the strip for its most crowded cut
  # Events sort by x, then by change, so that a span ending where another
  # starts is closed first and the two never count together.
  set events {}
  foreach span $spans {
    lappend events [list [lindex $span 0] 1] [list [lindex $span 1] -1]
  }
  set count 0
  set worst 0
  set worst_x 0
  foreach event [lsort -integer -index 0 [lsort -integer -index 1 $events]] {
    incr count [lindex $event 1]
    if { $count > $worst } {
      set worst $count
      set worst_x [lindex $event 0]
    }
  }
  judge_cut "most crowded cut" $worst_x $worst $tracks $strip_height
}

# Check the pin sides and layers
proc expected_side { level name } {
  if { [regexp {^(blk|attr)_} $name] } {
    return south
  }
  if { $level eq "tile" } {
    return north
  }
  if { [regexp {^(rec|freq|frsp)_} $name] } {
    return north
  }
  return west
}

if { "pins" in $checks } {
  set wrong 0
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if { [$bterm getSigType] in {POWER GROUND} } {
      foreach pin $pins {
        foreach box [$pin getBoxes] {
          set layer [[$box getTechLayer] getName]
          if { $level eq "tile" && $layer ne "M6" } {
            incr wrong
            fail pins "supply pin $name is on $layer, expected M6"
          }
        }
      }
      continue
    }
    incr counted
    if { [llength $pins] == 0 } {
      incr wrong
      fail pins "$name is not placed"
      continue
    }
    set box [$bterm getBBox]
    set side ""
    if { [$box yMax] >= [$die yMax] } {
      set side north
    } elseif { [$box yMin] <= [$die yMin] } {
      set side south
    } elseif { [$box xMin] <= [$die xMin] } {
      set side west
    } elseif { [$box xMax] >= [$die xMax] } {
      set side east
    }
    set expected [expected_side $level $name]
    if { $side ne $expected } {
      incr wrong
      fail pins "$name is on the [expr { $side eq {} ? {inside} : $side }] edge, expected $expected"
    }
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if { $level eq "tile" && $layer ne "M5" } {
      incr wrong
      fail pins "$name is on $layer, expected M5"
    }
    if { $level eq "top" } {
      set high [[$tech findLayer $expected_layer(top)] getRoutingLevel]
      if { [[$tech findLayer $layer] getRoutingLevel] > $high } {
        incr wrong
        fail pins "$name is on $layer, above $expected_layer(top)"
      }
    }
  }
  if { $wrong == 0 } {
    pass pins "$counted signal pins on their edges"
  }
}

# Check the tiles' placement and orientation
if { "orientation" in $checks && $level eq "top" } {
  set wrong 0
  foreach inst $tiles {
    if { [$inst getOrient] ne "R0" } {
      incr wrong
      fail orientation "[$inst getName] is [$inst getOrient], expected R0"
    }
    if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
      incr wrong
      fail orientation "[$inst getName] is not placed"
    }
  }
  if { [llength $tiles] != 8 } {
    incr wrong
    fail orientation "[llength $tiles] tiles found, expected 8"
  }
  if { $wrong == 0 } {
    pass orientation "8 tiles placed in R0"
  }
}

# Follow a scan net to the next chain element
# Buffers and inverters are passed through. The result lists each scan input
# of a flop or a tile, and each scan output port, that the net reaches.
proc scan_loads { net depth } {
  set found {}
  if { $depth > 16 } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { [regexp {^SDF} [$master getName]] && $pin eq "SI" } {
      lappend found [list flop $inst]
    } elseif { [$master getType] eq "BLOCK" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit] } {
      lappend found [list tile $inst $bit]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} [$master getName]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend found {*}[scan_loads [$out getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit] } {
      lappend found [list port $bit]
    }
  }
  return $found
}

# Find the clock port that drives a flop, through buffers and clock gates
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set source [$driver findITerm CLK]
    if { $source eq "NULL" } {
      set source [$driver findITerm A]
    }
    if { $source eq "NULL" } {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# Check the scan chains
# Tile chains pass through the top on bits 6t to 6t+5. The top's own chains
# use the last TOP_SCAN_CHAINS bits, the last of them on pclk.
if { "scan" in $checks && $level eq "top" } {
  set tile_chains [setting TILE_SCAN_CHAINS]
  set own_chains [setting TOP_SCAN_CHAINS]
  if { [string is integer -strict $tile_chains] && [string is integer -strict $own_chains] } {
    set tile_bits [expr { 8 * $tile_chains }]
    set expected_chains(top) [expr { $tile_bits + $own_chains }]
  } else {
    set tile_bits 0
    set expected_chains(top) 0
  }
  set pclk_chain [expr { $expected_chains(top) - 1 }]
}
if { "scan" in $checks } {
  set chains [dict create]
  set on_chain [dict create]
  set wrong 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit] } {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set tile ""
    set end ""
    set steps 0
    while { $net ne "NULL" && $steps < 100000 } {
      incr steps
      set loads [scan_loads $net 0]
      if { [llength $loads] != 1 } {
        set end "reaches [llength $loads] scan inputs or outputs after $length flops"
        break
      }
      set load [lindex $loads 0]
      switch [lindex $load 0] {
        flop {
          set inst [lindex $load 1]
          if { [dict exists $on_chain [$inst getName]] } {
            set end "meets [$inst getName] a second time"
            break
          }
          dict set on_chain [$inst getName] $bit
          incr length
          lappend clocks [clock_root $inst]
          set output [$inst findITerm QN]
          if { $output eq "NULL" } {
            set output [$inst findITerm Q]
          }
          set net [$output getNet]
        }
        tile {
          lassign $load kind inst tile_bit
          lappend tile [list [$inst getName] $tile_bit]
          set net [[$inst findITerm "scan_out\[$tile_bit\]"] getNet]
        }
        port {
          set end [lindex $load 1]
          break
        }
      }
    }
    dict set chains $bit [list $length [lsort -unique $clocks] $tile $end]
  }

  # Judge each chain
  set lengths {}
  set open 0
  foreach bit [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $bit] length clocks tile end
    if { $length == 0 && $tile eq "" && $end ne $bit } {
      incr open
      continue
    }
    if { $end ne $bit } {
      incr wrong
      fail scan "chain on scan_in\[$bit\] does not end on scan_out\[$bit\]: [expr { $end eq {} ? {it stops} : $end }]"
      continue
    }
    if { $level eq "top" && $bit < $tile_bits } {
      set expected [list [list "u_tile[expr { $bit / $tile_chains }]" [expr { $bit % $tile_chains }]]]
      if { [llength $tile] != 1 || [lindex $tile 0 0] ne [lindex $expected 0 0] \
        || [lindex $tile 0 1] != [lindex $expected 0 1] || $length != 0 } {
        incr wrong
        fail scan "scan_in\[$bit\] passes through '$tile' and $length flops, expected $expected alone"
      }
      continue
    }
    set clock [expr { $level eq "top" && $bit == $pclk_chain ? "pclk" : "clk" }]
    if { $clocks ne [list $clock] } {
      incr wrong
      fail scan "chain $bit is clocked by '$clocks', expected $clock"
    }
    if { $length == 0 } {
      incr wrong
      fail scan "chain $bit holds no flop"
    }
    if { $clock eq "clk" } {
      lappend lengths $length
    }
  }
  if { $open > 0 } {
    incr wrong
    fail scan "$open of [dict size $chains] scan inputs reach no flop, tile or scan output, so those chains are not stitched"
  }
  if { [dict size $chains] != $expected_chains($level) } {
    incr wrong
    fail scan "[dict size $chains] scan inputs, expected $expected_chains($level)"
  }

  # Find scan flops left off the chains
  set scan_flops 0
  set plain_flops 0
  set off_chain 0
  foreach inst $cells {
    set master [$inst getMaster]
    if { [regexp {^SDF} [$master getName]] } {
      incr scan_flops
      if { ![dict exists $on_chain [$inst getName]] } {
        incr off_chain
        if { $off_chain <= 5 } {
          puts "  [$inst getName] is on no chain"
        }
      }
    } elseif { [$master isSequential] && ![regexp {^ICG} [$master getName]] } {
      incr plain_flops
    }
  }
  if { $off_chain > 0 } {
    incr wrong
    fail scan "$off_chain of $scan_flops scan flops are on no chain"
  }
  if { $scan_flops == 0 } {
    incr wrong
    fail scan "no scan flop found, so the chains are not stitched"
  }

  # Balance the chains on clk
  # The longest chain sets the shift time, so it may exceed the mean by 5%.
  if { [llength $lengths] > 0 } {
    set longest [tcl::mathfunc::max {*}$lengths]
    set mean [expr { double([tcl::mathop::+ {*}$lengths]) / [llength $lengths] }]
    set limit [expr { $level eq "tile" ? [setting TILE_SCAN_CHAIN_LIMIT] : "" }]
    if { $longest > 1.05 * $mean + 1 } {
      incr wrong
      fail scan [format "longest chain %d flops against a mean of %.1f" $longest $mean]
    }
    if { $limit ne "" && $longest > $limit } {
      incr wrong
      fail scan "longest chain $longest flops, limit $limit"
    }
    info_line scan [format "chain lengths on clk %s, mean %.1f" [join $lengths " "] $mean]
  }
  info_line scan "$scan_flops scan flops, $plain_flops flops without a scan twin"
  if { $wrong == 0 } {
    pass scan "[dict size $chains] chains from scan_in to scan_out, every scan flop on one"
  }
}

# Report the verdict
if { $failures > 0 } {
  puts "FLOORPLAN CHECK FAILED: $failures failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
