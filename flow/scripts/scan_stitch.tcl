# Scan chain stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_OWN_CHAINS)
set first_chain $::env(SCAN_FIRST_CHAIN)
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# Snake through bands of eight rows
# A band that high holds about a dozen flops across half a column, so
# successive flops of a chain lie a micron or two apart.
set band [expr { round(2.16 * $dbu) }]

# Return the centre of a cell
proc cell_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order cells in bands of fixed height, snaking east and west
# The bands run north to south, or south to north when asked.
proc snake_order { cells band upward } {
  set keyed {}
  foreach inst $cells {
    lassign [cell_centre $inst] x y
    set row [expr { $y / $band }]
    lappend keyed [list $row $x $inst]
  }
  set rows [lsort -integer -unique [lmap entry $keyed { lindex $entry 0 }]]
  if { !$upward } {
    set rows [lreverse $rows]
  }
  set order {}
  set eastward 1
  foreach row $rows {
    set members [lsearch -all -inline -index 0 -integer $keyed $row]
    set members [lsort -integer -index 1 {*}[expr { $eastward ? {} : {-decreasing} }] $members]
    foreach entry $members {
      lappend order [lindex $entry 2]
    }
    set eastward [expr { !$eastward }]
  }
  return $order
}

# Tell a synchronizer's first stage by its register name
proc first_sync_stage { inst } {
  set name [string map {\\ {}} [$inst getName]]
  return [regexp {(^|[./])meta(\[[0-9]+\])?(\$|$)} $name]
}

# Remove a driver that nothing reads any more, and what fed only it
proc remove_dead_driver { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    set driver [$iterm getInst]
  }
  # Registers and blocks stay, whatever reads them
  if { $driver == "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock] } {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Put a buffer between a scan port and the chain
# The ports that the chains take over had only a tie cell or nothing behind
# them, and every switching port needs a cell of its own. An input port keeps
# its net, and the buffer drives a new net for the chain, which is returned.
# An output port moves to a new net that the buffer drives.
proc port_buffer { port net is_output } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set name [regsub -all {[^A-Za-z0-9]+} [$port getName] _]
  set buffer [odb::dbInst_create $block $master scan_port_buffer_$name]
  set new_net [odb::dbNet_create $block scan_port_$name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  if { $is_output } {
    $port disconnect
    $port connect $new_net
  }

  # Place it inside the core, level with the port
  set core [$block getCoreArea]
  lassign [cell_centre $port] x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $new_net
}

# Group the scan flops by clock
set domains {}
set seen [dict create]
foreach clock [all_clocks] {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    if { [dict exists $seen [$inst getName]] } {
      utl::warn FLW 939 "[$inst getName] sees [get_name $clock] besides [dict get $seen [$inst getName]]; it stays on the first clock's chain."
      continue
    }
    dict set seen [$inst getName] [get_name $clock]
    lappend flops $inst
  }
  if { [llength $flops] > 0 } {
    lappend domains [list [get_name $clock] $flops]
  }
}
set total [dict size $seen]
set unclocked 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]] } {
    incr unclocked
  }
}
if { $unclocked > 0 } {
  utl::error FLW 931 "$unclocked scan flops have no clock."
}
set domains [lsort -decreasing -command { apply { {a b} {
  expr { [llength [lindex $a 1]] - [llength [lindex $b 1]] } } } } $domains]
if { [llength $domains] > $chain_count } {
  utl::error FLW 932 "[llength $domains] clock domains need more than $chain_count chains."
}

# Share the chains among the domains by their flop counts
# Each smaller domain takes at least one chain, and the largest, which comes
# first, takes the rest.
set shares {}
set left $chain_count
foreach domain [lrange $domains 1 end] {
  set share [expr { max(1, round($chain_count * double([llength [lindex $domain 1]]) / $total)) }]
  lappend shares $share
  incr left -$share
}
set shares [linsert $shares 0 $left]

# Cut each domain into columns, one chain each
# Each chain runs south through the west half of its column and back north
# through the east half, so that it starts and ends at the north edge, where
# the scan pins are.
set chains {}
foreach domain $domains share $shares {
  lassign $domain clock flops
  set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [cell_centre $inst] 0] $inst }]]
  set count [llength $by_x]
  for { set column 0 } { $column < $share } { incr column } {
    set first [expr { $column * $count / $share }]
    set last [expr { ($column + 1) * $count / $share - 1 }]
    set members [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }]
    set half [expr { [llength $members] / 2 }]
    set order [concat [snake_order [lrange $members 0 [expr { $half - 1 }]] $band 0] \
      [snake_order [lrange $members $half end] $band 1]]
    lappend chains [list $clock $order]
  }
}

# Keep a synchronizer's first stage off the end of a chain
set ordered {}
foreach chain $chains {
  lassign $chain clock order
  set position [expr { [llength $order] - 1 }]
  while { $position >= 0 && [first_sync_stage [lindex $order $position]] } {
    incr position -1
  }
  if { $position < 0 } {
    utl::error FLW 933 "A chain of $clock holds only synchronizer first stages."
  }
  set tail [lindex $order $position]
  set order [concat [lreplace $order $position $position] [list $tail]]
  lappend ordered [list $clock $order]
}

# Stitch each chain from scan_in to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index $first_chain
foreach chain $ordered {
  lassign $chain clock order
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set output_port [$block findBTerm "scan_out\[$index\]"]
  if { $input_port == "NULL" || $output_port == "NULL" } {
    utl::error FLW 934 "Chain $index has no scan_in or scan_out port."
  }
  set net [$input_port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input_port connect $net
  }
  set net [port_buffer $input_port $net 0]
  set length 0
  set previous [cell_centre $input_port]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_chain_${index}_$position"]
      $output connect $net
    }
    lassign $previous px py
    lassign [cell_centre $inst] x y
    incr length [expr { abs($x - $px) + abs($y - $py) }]
    set previous [list $x $y]
    puts $report "$index $position [$inst getName]"
    incr position
  }
  set tie_net [$output_port getNet]
  $output_port disconnect
  if { $tie_net != "NULL" } {
    remove_dead_driver $tie_net
  }
  port_buffer $output_port $net 1
  set size [llength $order]
  puts [format "Scan chain %d on %s: %d flops, %.0f um, ends on %s" $index $clock $size \
    [expr { double($length) / $dbu }] [[lindex $order end] getName]]
  if { $size > $chain_limit } {
    utl::warn FLW 935 "Scan chain $index holds $size flops, over the aim of $chain_limit."
  }
  incr index
}
if { $index - $first_chain != $chain_count } {
  utl::error FLW 936 "Stitched [expr { $index - $first_chain }] chains, not $chain_count."
}

# Bring the tiles' chains to the top's ports
# Bits 6t to 6t+5 of scan_in and scan_out belong to tile t, which the layout
# of the tile has stitched already. The RTL connects them; each port gets a
# buffer of its own here, and a netlist whose tile pins hang elsewhere is
# connected the same way.
if { [info exists ::env(SCAN_TILE_CHAINS)] } {
  set tile_chains $::env(SCAN_TILE_CHAINS)
  set tile_insts {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend tile_insts $inst
    }
  }
  set tiles 0
  foreach inst $tile_insts {
    if { ![regexp {u_tile([0-9]+)$} [$inst getName] -> tile] } {
      utl::error FLW 937 "Block [$inst getName] is not a numbered tile."
    }
    for { set chain 0 } { $chain < $tile_chains } { incr chain } {
      set bit [expr { $tile * $tile_chains + $chain }]
      set input_port [$block findBTerm "scan_in\[$bit\]"]
      set output_port [$block findBTerm "scan_out\[$bit\]"]
      set tile_input [$inst findITerm "scan_in\[$chain\]"]
      set tile_output [$inst findITerm "scan_out\[$chain\]"]
      if { $input_port == "NULL" || $output_port == "NULL" || $tile_input == "NULL" || $tile_output == "NULL" } {
        utl::error FLW 938 "Tile $tile chain $chain has no port or pin."
      }

      # Feed the tile's scan input from the port
      set net [$input_port getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "scan_in\[$bit\]"]
        $input_port connect $net
      }
      set net [port_buffer $input_port $net 0]
      set tie_net [$tile_input getNet]
      $tile_input disconnect
      $tile_input connect $net
      if { $tie_net != "NULL" } {
        remove_dead_driver $tie_net
      }

      # Drive the port from the tile's scan output
      set net [$tile_output getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "tile_scan_${tile}_$chain"]
        $tile_output connect $net
      }
      set tie_net [$output_port getNet]
      $output_port disconnect
      if { $tie_net != "NULL" } {
        remove_dead_driver $tie_net
      }
      port_buffer $output_port $net 1
      puts $report "$bit tile [$inst getName] $chain"
    }
    incr tiles
  }
  puts "Brought $tile_chains chains of each of $tiles tiles to the top's scan ports."
}
close $report

# Connect the supplies of the port buffers
global_connect
