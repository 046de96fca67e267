# Top floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the tiles, ordered by the index at the end of their names
set tile_list {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  if { ![regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index] } {
    utl::error FLW 921 "Tile [$inst getName] has no index in its name."
  }
  lappend tile_list [list $index $inst]
}
set tile_list [lsort -integer -index 0 $tile_list]
if { [llength $tile_list] != 8 } {
  utl::error FLW 922 "Found [llength $tile_list] tiles, expected 8."
}
set tile_master [[lindex $tile_list 0 1] getMaster]
foreach entry $tile_list {
  if { [[lindex $entry 1] getMaster] != $tile_master } {
    utl::error FLW 923 "Tile [[lindex $entry 1] getName] has another master."
  }
}
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# Derive the placement grids
# Tiles sit on a common multiple of the site width and the M5 pitch, so that
# their M5 pins fall on the top's tracks, and on two rows, so that the rails
# keep their order around them.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m5_pitch [[$tech findLayer M5] getPitchX]
set grid_x $site_width
while { $grid_x % $m5_pitch != 0 } {
  incr grid_x $site_width
}
set grid_y [expr { 2 * $row_height }]

# Round a length to a grid
proc snap { value grid } {
  return [expr { round(double($value) / $grid) * $grid }]
}

# Find the greatest common divisor of two lengths
proc gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return $a
}

# Size the die at 3:2 from four tiles and five channels
# The width is a multiple of both grids, and two thirds of it a multiple of
# the row grid, so that the outline is exactly 3:2. The width nearest to four
# tiles and five channels of the nominal width is taken.
set channel [expr { round($::env(TOP_CHANNEL) * $dbu) }]
set row_channel [expr { round($::env(TOP_ROW_CHANNEL) * $dbu) }]
set south_margin [expr { round($::env(TOP_SOUTH_MARGIN) * $dbu) }]
set height_step [expr { $grid_y % 2 == 0 ? 3 * $grid_y / 2 : 3 * $grid_y }]
set width_step [expr { $grid_x * $height_step / [gcd $grid_x $height_step] }]
set die_width [snap [expr { 4 * $tile_width + 5 * $channel }] $width_step]
set die_height [expr { $die_width * 2 / 3 }]

# Set out the tile array
# The five channels share what the tiles leave of the width. Column k holds
# tile 2k in the north row and tile 2k+1 in the south row.
set column_channel [expr { double($die_width - 4 * $tile_width) / 5 }]
set column_x {}
for { set k 0 } { $k < 4 } { incr k } {
  lappend column_x [snap [expr { $column_channel + $k * ($tile_width + $column_channel) }] $grid_x]
}
set south_y [snap $south_margin $grid_y]
set north_y [snap [expr { $south_y + $tile_height + $row_channel }] $grid_y]
set strip_y [expr { $north_y + $tile_height }]

# Check the channel widths against the specification's limit of 12 um
set channels [list [lindex $column_x 0]]
for { set k 1 } { $k < 4 } { incr k } {
  lappend channels [expr { [lindex $column_x $k] - [lindex $column_x [expr { $k - 1 }]] - $tile_width }]
}
lappend channels [expr { $die_width - [lindex $column_x 3] - $tile_width }]
lappend channels [expr { $north_y - $south_y - $tile_height }]
foreach width $channels {
  if { $width > 12 * $dbu } {
    utl::error FLW 924 [format "A channel of %.3f um exceeds 12 um." [expr { double($width) / $dbu }]]
  }
}

# Leave the rest of the height to the strip on top of the north row
set core_margin [expr { 2 * $grid_y }]
if { $die_height - $core_margin <= $strip_y } {
  utl::error FLW 926 [format "A die of %.3f x %.3f um leaves no strip above the tiles." \
    [expr { double($die_width) / $dbu }] [expr { double($die_height) / $dbu }]]
}

# Guide the top's cells to their areas of the strip
# Cluster logic sits in the upper band of the strip under its own pins, each
# column's crossbar ports in the lower band above its tiles, and the APB,
# configuration and reset logic at the west end of the lower band. Cells join
# a group by name, so after flat synthesis mostly registers do, and the logic
# between them follows its connections. The placer keeps other cells out of a
# guide, so the guides leave free a band across the middle of the strip (from
# 35% to 60% of its height) for the crossbars' select logic and a band along
# the north edge for the port buffers.
proc top_guides { } {
  upvar 1 block block dbu dbu core_margin core_margin column_x column_x
  upvar 1 strip_y strip_y tile_width tile_width channel channel
  set die [$block getDieArea]
  set top [expr { [$die yMax] - $core_margin }]
  set strip [expr { $top - $strip_y }]
  set low [expr { $strip_y + round($::env(TOP_TILE_HALO) * $dbu) }]
  set column_top [expr { $strip_y + round(0.35 * $strip) }]
  set cluster_top [expr { $top - round($::env(TOP_PORT_BAND) * $dbu) }]

  # Keep the cluster and column guides to thin bands along the strip's edges
  # A guide holds only its own cells, which are mostly registers, so a band of
  # 9 um holds them at about half density and leaves the rest of the strip to
  # the logic between them.
  set band [expr { round(9 * $dbu) }]
  set column_band_top [expr { $low + $band }]
  set cluster_low [expr { $cluster_top - $band }]
  set west_edge [expr { round($::env(TOP_WEST_LOGIC) * $dbu) }]
  set slice [expr { [$die xMax] / 8 }]

  # Create the areas
  # The crossbars' control sits in the middle of the free band, halfway between
  # the clusters at the two ends of the strip, so that each decision reaches any
  # cluster or column in half the strip. The control is split at the centre cut
  # by what each part serves: a cluster's pending masks, release counts,
  # distribution and bank arbiter on its cluster's side, a tile's token, credit,
  # markers and request mirror on its column's side, and one map copy on each
  # side. Only the bits that pass between a cluster and a tile cross the cut.
  set area(west) [list $core_margin $low $west_edge $column_top]
  set middle [expr { [$die xMax] / 2 }]
  set half_height [expr { ($cluster_low + $column_band_top) / 2 }]
  set center_half [expr { round($::env(TOP_CENTER_WIDTH) * $dbu / 2) }]
  set center_half_height [expr { round($::env(TOP_CENTER_HEIGHT) * $dbu / 2) }]
  set center_low [expr { $half_height - $center_half_height }]
  set center_high [expr { $half_height + $center_half_height }]
  set area(center0) [list [expr { $middle - $center_half }] $center_low $middle $center_high]
  set area(center1) [list $middle $center_low [expr { $middle + $center_half }] $center_high]
  for { set c 0 } { $c < 8 } { incr c } {
    set area(cluster$c) [list [expr { max($c * $slice, $core_margin) }] $cluster_low \
      [expr { min(($c + 1) * $slice, [$die xMax] - $core_margin) }] $cluster_top]
  }
  for { set k 0 } { $k < 4 } { incr k } {
    set x [lindex $column_x $k]
    set area(column$k) [list [expr { max($x - $channel / 2, $west_edge) }] $low \
      [expr { $x + $tile_width + $channel / 2 }] $column_band_top]
  }
  foreach name [array names area] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$area($name)
    set group($name) [odb::dbGroup_create $region $name]
  }

  # Sort the cells by name
  # Each rule gives a pattern and the area that its index selects: a cluster
  # (or the bank of that number), a tile (whose column is taken), a column, the
  # half of the centre guide that serves a cluster, a tile or a map copy, or the
  # west end. A pattern with one group takes the index from a generate name. A
  # pattern with two groups matches a packed bus of eight links, and the index
  # is the bit over the width of one link.
  set rules {
    {{^u_record_xbar\.u_control\.(?:u_release\.)?g_cluster\[([0-9]+)\]\.} cluster_half}
    {{^u_record_xbar\.u_control\.(?:u_release\.)?g_tile\[([0-9]+)\]\.} tile_half}
    {{^(u_record_xbar\.u_control\.(?:token|turn))\[([0-9]+)\]} tile_half}
    {{^u_fetch_xbar\.u_arbiter\.g_queue\[([0-9]+)\]\.} tile_half}
    {{^(u_fetch_xbar\.u_arbiter\.head_request)\[([0-9]+)\]} tile_half}
    {{^u_fetch_xbar\.u_arbiter\.g_bank\[([0-9]+)\]\.} cluster_half}
    {{^u_cfg_cdc\.g_copy\[([0-9]+)\]\.} half}
    {{^g_distribute\[([0-9]+)\]\.} cluster_half}
    {{^g_cluster\[([0-9]+)\]\.} cluster}
    {{^g_column\[([0-9]+)\]\.} column}
    {{^u_fetch_xbar\.g_bank\[([0-9]+)\]\.} cluster}
    {{^u_fetch_xbar\.g_queue\[([0-9]+)\]\.} tile}
    {{^u_record_xbar\.u_release\.g_cluster\[([0-9]+)\]\.} cluster}
    {{^u_record_xbar\.(?:u_release\.)?g_tile\[([0-9]+)\]\.} tile}
    {{^(u_record_xbar\.(?:rec_data|rec_cluster|rec_valid|token))\[([0-9]+)\]} tile}
    {{^(u_fetch_xbar\.tile_(?:response_data|response_entry|response_valid|request_credit))\[([0-9]+)\]} tile}
    {{^(u_fetch_xbar\.(?:response_[a-z_]+|bank_request_[a-z]+|bank_entry))\[([0-9]+)\]} cluster}
    {{^u_(?:apb_regs|cfg_cdc|[a-z]+_reset_sync)\.} west}
  }

  # Match every cell once, and find the width of each packed bus
  set matches {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach rule $rules {
      lassign $rule pattern kind
      set fields [regexp -inline $pattern $name]
      if { $fields == "" } {
        continue
      }
      if { [llength $fields] == 3 } {
        lassign $fields -> bus bit
        if { ![info exists bus_width($bus)] || $bit >= $bus_width($bus) } {
          set bus_width($bus) [expr { $bit + 1 }]
        }
        lappend matches [list $inst $kind $bus $bit]
      } else {
        lappend matches [list $inst $kind "" [lindex $fields 1]]
      }
      break
    }
  }

  # Add each matched cell to its area's group
  set counts [dict create]
  set copies [dict create]
  foreach match $matches {
    lassign $match inst kind bus index
    if { $bus != "" } {
      set index [expr { $index / max(1, $bus_width($bus) / 8) }]
    }
    switch $kind {
      cluster { set target cluster$index }
      tile { set target column[expr { $index / 2 }] }
      column { set target column$index }
      west { set target west }
      cluster_half { set target center[expr { $index / 4 }] }
      tile_half { set target center[expr { $index / 4 }] }
      half {
        set target center$index
        dict incr copies $index
      }
    }
    $group($target) addInst $inst
    dict incr counts $target
  }
  foreach name [lsort [dict keys $counts]] {
    puts [format "Guide %-9s %6d cells" $name [dict get $counts $name]]
  }

  # Stop if synthesis merged the map copies
  foreach index {0 1} {
    if { ![dict exists $copies $index] } {
      utl::error FLW 936 "Map copy $index has no register, so its half of the strip would read the other's."
    }
  }
}

# Initialize the die and core
set die [list 0 0 [expr { double($die_width) / $dbu }] [expr { double($die_height) / $dbu }]]
set core [list [expr { double($core_margin) / $dbu }] [expr { double($core_margin) / $dbu }] \
  [expr { double($die_width - $core_margin) / $dbu }] [expr { double($die_height - $core_margin) / $dbu }]]
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Place the tiles, all R0
foreach entry $tile_list {
  lassign $entry index inst
  set x [lindex $column_x [expr { $index / 2 }]]
  set y [expr { $index % 2 == 0 ? $north_y : $south_y }]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Keep cells out of the channels beside the tiles
# The columns' channels carry the wires to the south row and the south edge,
# so they get hard blockages (and no rows, by the rows' halo). The channel
# between the rows gets a soft one, which leaves room for the buffers of
# repair.
set edges [list $core_margin]
foreach x $column_x {
  lappend edges $x [expr { $x + $tile_width }]
}
lappend edges [expr { $die_width - $core_margin }]
foreach y [list $south_y $north_y] {
  foreach { low high } $edges {
    odb::dbBlockage_create $block $low $y $high [expr { $y + $tile_height }]
  }
}
set blockage [odb::dbBlockage_create $block $core_margin [expr { $south_y + $tile_height }] \
  [expr { $die_width - $core_margin }] $north_y]
$blockage setSoft

# Keep logic out of the south margin above the rows that the port buffers use
set blockage [odb::dbBlockage_create $block $core_margin [expr { $core_margin + round(5 * $dbu) }] \
  [expr { $die_width - $core_margin }] $south_y]
$blockage setSoft

# Place the pins
source $::env(TOP_PINS_TCL)

# Guide the top's cells
top_guides

# Count the strip's crossings
source $::env(TOP_BISECTION_TCL)

# Report the floorplan
# Crossings over the bound are left for the RTL to bring down. The die keeps
# its 3:2 outline, because a taller strip would break the specification's shape.
set lines {}
lappend lines [format "Die %.3f x %.3f um (%.4f:1), tile %.3f x %.3f um, strip %.3f um" \
  [expr { double($die_width) / $dbu }] [expr { double($die_height) / $dbu }] \
  [expr { double($die_width) / $die_height }] \
  [expr { double($tile_width) / $dbu }] [expr { double($tile_height) / $dbu }] \
  [expr { double($die_height - $strip_y) / $dbu }]]
lappend lines [format "Channels: west %.3f, between columns %.3f %.3f %.3f, east %.3f, between rows %.3f,\
  south margin %.3f um" {*}[lmap width [concat $channels $south_y] { expr { double($width) / $dbu } }]]
set crossing_text [format "%d crossings at %s use %.1f%% of the strip's %d tracks, bound %.0f%%" \
  $::strip_worst_crossings $::strip_worst_cut [expr { 100 * $::strip_worst_usage }] \
  $::strip_total_tracks [expr { 100 * $::env(TOP_CROSSING_BOUND) }]]
if { $::strip_worst_usage > $::env(TOP_CROSSING_BOUND) } {
  lappend lines "FAIL strip crossings: $crossing_text. The RTL must bring the crossings down; the die is not grown."
} else {
  lappend lines "PASS strip crossings: $crossing_text"
}
set report [open [file join $::env(REPORTS_DIR) top_floorplan.rpt] w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if { $::strip_worst_usage > $::env(TOP_CROSSING_BOUND) } {
  utl::warn FLW 925 "Strip crossings over the bound: $crossing_text. The RTL must bring them down."
}
