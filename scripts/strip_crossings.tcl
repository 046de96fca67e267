# Strip crossings by bus

# Read the options
# DEF_FILE is the placed or routed layout, read with the kit's LEF and the
# tile's abstract (TILE_LEF). ODB_FILE, where given, is read instead. The
# report goes to REPORT_FILE, the table to RST_FILE and one line for each
# crossing net to DETAIL_FILE, each where given.
set report_file [expr { [info exists ::env(REPORT_FILE)] ? $::env(REPORT_FILE) : "strip_crossings.rpt" }]
set step_um 2.0
set top_count 20

# Read the layout
if { [info exists ::env(ODB_FILE)] } {
  set layout $::env(ODB_FILE)
  puts "Reading $layout"
  read_db $layout
} else {
  set layout $::env(DEF_FILE)
  puts "Reading $layout"
  set platform $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $platform/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $::env(TILE_LEF)
  read_def $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tolerance [expr { round(0.5 * $dbu) }]

proc microns { value } {
  return [expr { double($value) / $::dbu }]
}

# Find the strip and the cuts between the tile columns
set strip_low 0
set column_edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set strip_low [expr { max($strip_low, [$box yMax]) }]
    lappend column_edges [list [$box xMin] [$box xMax]]
  }
}
set column_edges [lsort -unique -integer -index 0 $column_edges]
if { [llength $column_edges] < 2 } {
  puts "FAIL: found [llength $column_edges] tile columns, too few to cut between"
  exit 1
}
set strip_high [$die yMax]
set cuts {}
for { set k 1 } { $k < [llength $column_edges] } { incr k } {
  set west [lindex $column_edges [expr { $k - 1 }] 1]
  set east [lindex $column_edges $k 0]
  lappend cuts [list "column [expr { $k - 1 }]|$k" [expr { ($west + $east) / 2 }]]
}

# Count the strip's horizontal tracks as the floorplan does
# An M2 track on a row edge lies under a power rail and is not counted.
set row_edges [dict create]
foreach row [$block getRows] {
  set origin [lindex [$row getOrigin] 1]
  dict set row_edges $origin 1
  dict set row_edges [expr { $origin + [[$row getSite] getHeight] }] 1
}
set total_tracks 0
foreach layer_name {M2 M4 M6} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set count 0
  foreach y [lsort -integer -unique [$grid getGridY]] {
    if { $y < $strip_low || $y > $strip_high } {
      continue
    }
    if { $layer_name == "M2" && [dict exists $row_edges $y] } {
      continue
    }
    incr count
  }
  set tracks($layer_name) $count
  incr total_tracks $count
}
if { $total_tracks == 0 } {
  puts "FAIL: the strip holds no horizontal tracks"
  exit 1
}
puts [format "Strip from y = %.3f um, %.3f um tall, %d horizontal tracks" [microns $strip_low] \
  [microns [expr { $strip_high - $strip_low }]] $total_tracks]

# Find the guide of the crossbars' control
set centre_box ""
foreach group [$block getGroups] {
  if { [$group getName] == "center" && [$group getRegion] != "NULL" } {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set centre_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Sort the masters into registers, clock gates, buffers, ties and logic
proc master_kind { master } {
  global kind_of
  set name [$master getName]
  if { [info exists kind_of($name)] } {
    return $kind_of($name)
  }
  if { [$master isBlock] } {
    set kind block
  } elseif { [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name] } {
    set kind register
  } elseif { [regexp {^ICG} $name] } {
    set kind gate
  } elseif { [regexp {^(BUF|HB)} $name] } {
    set kind buffer
  } elseif { [regexp {^(INV|CKINV)} $name] } {
    set kind inverter
  } elseif { [regexp {^TIE} $name] } {
    set kind tie
  } else {
    set kind logic
  }
  set kind_of($name) $kind
  return $kind
}

# Return the x of a terminal that counts, or an empty string
# Cells count at their origin, tile pins and ports at their centre, and only
# in the strip, as the floorplan's count takes them.
proc terminal_x { object } {
  global strip_low tolerance
  if { [$object getObjectType] == $odb::dbITermObj } {
    set inst [$object getInst]
    if { ![[$inst getMaster] isBlock] } {
      lassign [$inst getLocation] x y
      return [expr { $y >= $strip_low - $tolerance ? $x : "" }]
    }
  }
  set box [$object getBBox]
  if { [$box yMax] < $strip_low } {
    return ""
  }
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

# Tell a scan input
proc is_scan_pin { iterm } {
  set pin [[$iterm getMTerm] getName]
  if { [[[$iterm getInst] getMaster] isBlock] } {
    return [regexp {^scan_in} $pin]
  }
  return [expr { $pin == "SI" }]
}

# Gather the span of each net, with and without its scan loads
# A net also notes whether it reaches a cell of the control's guide.
set spans {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set all {}
  set functional {}
  set control 0
  foreach iterm [$net getITerms] {
    set x [terminal_x $iterm]
    if { $x == "" } {
      continue
    }
    lappend all $x
    if { ![is_scan_pin $iterm] } {
      lappend functional $x
    }
    set group [[$iterm getInst] getGroup]
    if { $group != "NULL" && [$group getName] == "center" } {
      set control 1
    }
  }
  foreach bterm [$net getBTerms] {
    set x [terminal_x $bterm]
    if { $x != "" } {
      lappend all $x
      lappend functional $x
    }
  }
  if { [llength $all] == 0 } {
    continue
  }
  set id [$net getId]
  set span_of($id) [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  set bare_of($id) ""
  if { [llength $functional] > 0 } {
    set bare_of($id) [list [tcl::mathfunc::min {*}$functional] [tcl::mathfunc::max {*}$functional]]
  }
  set control_of($id) $control
  lappend spans [list $id {*}$span_of($id)]
}
puts "Spanned [llength $spans] nets with terminals in the strip"

# Sweep the strip for its most crowded cut as the floorplan does
set step [expr { round($step_um * $dbu) }]
set edges {}
foreach entry $spans {
  lappend edges [list [lindex $entry 1] 1] [list [lindex $entry 2] -1]
}
set edges [lsort -integer -index 0 $edges]
set open 0
set index 0
set sweep_worst 0
set sweep_x 0
set profile {}
for { set x $step } { $x < [$die xMax] } { incr x $step } {
  while { $index < [llength $edges] && [lindex $edges $index 0] < $x } {
    incr open [lindex $edges $index 1]
    incr index
  }
  if { $open > $sweep_worst } {
    set sweep_worst $open
    set sweep_x $x
  }
  lappend profile [list $x $open]
}
lappend cuts [list "sweep" $sweep_x]
puts [format "Most crowded cut of the sweep at x = %.3f um, %d nets" [microns $sweep_x] $sweep_worst]

# Decode the routed wires and count their crossings of each cut
# A horizontal piece of wire in the strip crosses a cut where its ends lie on
# both sides, so a wire that turns back counts at every pass.
set start_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set cut_xs [lmap cut $cuts { lindex $cut 1 }]
set routed_nets 0
set pieces {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" || [$net isSpecial] } {
    continue
  }
  incr routed_nets
  set id [$net getId]
  $decoder begin $wire
  set previous ""
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op in $start_ops } {
      set previous ""
      continue
    }
    if { $op ni $point_ops } {
      continue
    }
    lassign [$decoder getPoint] x y
    if { $previous != "" } {
      lassign $previous px py
      if { $py == $y && $px != $x && $y >= $strip_low && $y <= $strip_high } {
        set layer [[$decoder getLayer] getName]
        lappend pieces [list [expr { min($px, $x) }] [expr { max($px, $x) }]]
        foreach cut_x $cut_xs {
          if { ($px < $cut_x) != ($x < $cut_x) } {
            dict incr routed($cut_x) $id
            dict incr routed_layer($cut_x) $layer
          }
        }
      }
    }
    set previous [list $x $y]
  }
}
puts "Decoded the wires of $routed_nets nets, [llength $pieces] horizontal pieces in the strip"

# Sweep the routed pieces the same way
set edges {}
foreach piece $pieces {
  lappend edges [list [lindex $piece 0] 1] [list [lindex $piece 1] -1]
}
set edges [lsort -integer -index 0 $edges]
set open 0
set index 0
set wire_worst 0
set wire_x 0
set wire_profile {}
for { set x $step } { $x < [$die xMax] } { incr x $step } {
  while { $index < [llength $edges] && [lindex $edges $index 0] < $x } {
    incr open [lindex $edges $index 1]
    incr index
  }
  if { $open > $wire_worst } {
    set wire_worst $open
    set wire_x $x
  }
  lappend wire_profile $open
}
unset edges pieces

# Name the bus of a register, port or tile pin
# The valid, ready and credit wires of every link are control, whatever their
# link carries, so they are tested before the data buses.
set bus_rules {
  {scan/test {(^|[./_])scan_|test_mode}}
  {clock {^(clk|pclk)$|^clknet|gated_clk}}
  {reset {rst_n|presetn|reset_sync|reset_delay}}
  {control {(valid|ready|credit|release|done)(\[|$|_)|u_cfg_cdc\.(request|acknowledge|cfg_ready|primed|u_)|u_arbiter\.}}
  {map {u_cfg_cdc\.|u_column_cfg|cfg_mask|cfg_beats|g_distribute|active_beats}}
  {records {rec_data|head_data|\.record(\[|$)|rec_cluster|cluster_q|captured_box|blk_}}
  {requests {freq_|request|bank_entry|entry_bank}}
  {responses {frsp_|response_(data|hit|tag_entry|entry)|tag_(tile|entry)|attr_}}
  {control {pending|token|turn|retire|captured|select|take|pop|grant|priority|count|busy|holding|returned|finished|marker|idle|error|eob|taken|pointer|pulse|released|tag_valid}}
}
set bus_order {records requests responses map control clock scan/test reset rest}

proc name_bus { name } {
  foreach rule $::bus_rules {
    lassign $rule bus pattern
    if { [regexp $pattern $name] } {
      return $bus
    }
  }
  return rest
}

# Tell a name that synthesis or repair made up
proc is_generated { name } {
  return [regexp {^(_[0-9]+_|net[0-9]+|port_buffered[0-9]+)$} $name]
}

proc plain { name } {
  return [string map {\\ {}} $name]
}

# Return the driver of a net: an output pin, an input port or nothing
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return $bterm
    }
  }
  return ""
}

# Return the net behind a repeater, where one drives the net
# Inverters that synthesis made belong to the logic. Those that repair added
# carry names of their own and repeat the net.
proc buffer_input { net } {
  set driver [net_driver $net]
  if { $driver == "" || [$driver getObjectType] != $odb::dbITermObj } {
    return ""
  }
  set inst [$driver getInst]
  set kind [master_kind [$inst getMaster]]
  if { $kind == "inverter" && [regexp {(^|/)_[0-9]+_$} [$inst getName]] } {
    return ""
  }
  if { $kind ni {buffer inverter} } {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return ""
}

# Return the first net of a buffer chain, remembered by net
proc chain_root { net } {
  global root_of
  set id [$net getId]
  if { ![info exists root_of($id)] } {
    set input [buffer_input $net]
    set root_of($id) [expr { $input == "" ? $net : [chain_root $input] }]
  }
  return $root_of($id)
}

# Name the bus that a net's logic feeds
# Each register pin, clock gate, tile input and output port that the net
# reaches through logic votes for its own bus.
proc sink_bus { net } {
  set votes [dict create]
  set queue [list $net]
  set seen [dict create [$net getId] 1]
  while { [llength $queue] > 0 && [dict size $seen] < 400 } {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        dict incr votes [name_bus [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [master_kind [$inst getMaster]] {
        block {
          dict incr votes [name_bus $pin]
        }
        register {
          if { $pin in {SI SE} } {
            dict incr votes scan/test
          } elseif { $pin == "CLK" } {
            dict incr votes clock
          } else {
            dict incr votes [name_bus [plain [$inst getName]]]
          }
        }
        gate {
          dict incr votes [expr { $pin == "CLK" ? "clock" : "control" }]
        }
        buffer -
        inverter -
        logic {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              set next [$output getNet]
              if { ![dict exists $seen [$next getId]] } {
                dict set seen [$next getId] 1
                lappend queue $next
              }
            }
          }
        }
      }
    }
  }
  if { [dict size $votes] == 0 } {
    return rest
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
}

# Name the bus of a net, remembered by net
# A named net keeps its name's bus. Otherwise the net takes the bus of the
# register, port or tile pin behind its buffers, and logic takes the bus of
# what it feeds.
proc net_bus { net } {
  global bus_of
  set id [$net getId]
  if { [info exists bus_of($id)] } {
    return $bus_of($id)
  }
  set name [plain [$net getName]]
  set bus rest
  if { ![is_generated $name] } {
    set bus [name_bus $name]
  }
  if { $bus == "rest" } {
    set driver [net_driver $net]
    if { $driver == "" } {
      set bus [sink_bus $net]
    } elseif { [$driver getObjectType] == $odb::dbBTermObj } {
      set bus [name_bus [$driver getName]]
    } else {
      set inst [$driver getInst]
      switch [master_kind [$inst getMaster]] {
        block { set bus [name_bus [[$driver getMTerm] getName]] }
        register { set bus [name_bus [plain [$inst getName]]] }
        gate { set bus clock }
        tie { set bus rest }
        buffer -
        inverter {
          set bus rest
          foreach iterm [$inst getITerms] {
            if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
              set bus [net_bus [$iterm getNet]]
            }
          }
        }
        default {
          set bus [name_bus [plain [$inst getName]]]
          if { $bus == "rest" } {
            set bus [sink_bus $net]
          }
        }
      }
    }
  }
  set bus_of($id) $bus
  return $bus
}

# Tell a net that logic drives, rather than a register, port or tile pin
# Buffers and inverters are passed, since most registers here have only an
# inverted output.
proc from_logic { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { $driver == "" || [$driver getObjectType] == $odb::dbBTermObj } {
      return 0
    }
    set inst [$driver getInst]
    set kind [master_kind [$inst getMaster]]
    if { $kind ni {buffer inverter} } {
      return [expr { $kind == "logic" }]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set input [$iterm getNet]
      }
    }
    if { $input == "" } {
      return 0
    }
    set net $input
  }
  return 0
}

# Label a net by its name, or by the register, port or pin behind its buffers
proc net_label { net } {
  set name [plain [$net getName]]
  if { ![is_generated $name] } {
    return $name
  }
  set root [chain_root $net]
  set driver [net_driver $root]
  if { $driver == "" } {
    return $name
  }
  if { [$driver getObjectType] == $odb::dbBTermObj } {
    set source [$driver getName]
  } else {
    set source "[plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
  }
  return [expr { $root == $net ? "$name from $source" : "$name, buffered from $source" }]
}

# Tell whether a span crosses a cut
proc crosses { span cut_x } {
  return [expr { $span != "" && [lindex $span 0] < $cut_x && [lindex $span 1] > $cut_x }]
}

# Start the report
set lines {}
lappend lines "Strip crossings of $layout"
lappend lines [format "Strip %.3f um tall from y = %.3f um, horizontal tracks M2 %d, M4 %d, M6 %d, total %d" \
  [microns [expr { $strip_high - $strip_low }]] [microns $strip_low] $tracks(M2) $tracks(M4) $tracks(M6) $total_tracks]
if { $centre_box != "" } {
  lappend lines [format "Guide of the crossbars' control from (%.3f, %.3f) to (%.3f, %.3f) um" \
    {*}[lmap value $centre_box { microns $value }]]
}
lappend lines [format "Most crowded place of a %.0f um sweep: %d nets at x = %.3f um, %d routed pieces at x = %.3f um" \
  $step_um $sweep_worst [microns $sweep_x] $wire_worst [microns $wire_x]]
lappend lines "Nets and routed pieces across the strip every [expr { 5 * $step_um }] um:"
foreach entry $profile pieces $wire_profile {
  lassign $entry x count
  if { $x % (5 * $step) == 0 } {
    lappend lines [format "  x = %6.1f um  %5d nets  %5d pieces" [microns $x] $count $pieces]
  }
}
set fields {nets control split logic scan routed multiple extra}
set rst_rows {}
set details {}

# Analyse each cut
foreach cut $cuts {
  lassign $cut cut_name cut_x
  if { $cut_name == "sweep" } {
    set cut_name [format "sweep at %.1f um" [microns $cut_x]]
  }
  puts "Analysing the cut $cut_name"

  # Count the nets across the cut and their routed crossings by bus
  foreach bus [concat $bus_order total] {
    foreach field $fields {
      set tally($bus,$field) 0
    }
  }
  set crossing_ids {}
  foreach entry $spans {
    lassign $entry id low high
    if { $low < $cut_x && $high > $cut_x } {
      lappend crossing_ids $id
    }
  }
  set wired [expr { [info exists routed($cut_x)] ? $routed($cut_x) : [dict create] }]
  set multiples {}
  foreach id [lsort -integer -unique [concat $crossing_ids [dict keys $wired]]] {
    set net [odb::dbNet_getNet $block $id]
    set bus [net_bus $net]
    set count [expr { [dict exists $wired $id] ? [dict get $wired $id] : 0 }]
    set spanned [expr { [info exists span_of($id)] && [crosses $span_of($id) $cut_x] }]
    set control [expr { $spanned && $control_of($id) }]
    set logic [expr { $spanned && [from_logic $net] }]
    set scan_only [expr { $spanned && ![crosses $bare_of($id) $cut_x] }]
    set extra [expr { max(0, $count - $spanned) }]
    foreach target [list $bus total] {
      incr tally($target,nets) $spanned
      incr tally($target,control) $control
      incr tally($target,logic) $logic
      incr tally($target,scan) $scan_only
      incr tally($target,routed) $count
      incr tally($target,multiple) [expr { $count > 1 }]
      incr tally($target,extra) $extra
    }
    if { $count > 1 } {
      lappend multiples [list $id $count $spanned]
    }
    if { [info exists ::env(DETAIL_FILE)] } {
      set span [expr { [info exists span_of($id)] ? $span_of($id) : {0 0} }]
      lappend details [format "%s\t%s\t%d\t%d\t%d\t%d\t%d\t%.3f\t%.3f\t%s" $cut_name $bus $spanned $count \
        $control $logic $scan_only [microns [lindex $span 0]] [microns [lindex $span 1]] [net_label $net]]
    }
  }

  # Count the nets that buffer chains add
  # A chain whose own ends lie on both sides needs one net across, so each
  # further net of the chain across the cut is added by its buffering.
  set chain_nets [dict create]
  foreach id $crossing_ids {
    dict lappend chain_nets [[chain_root [odb::dbNet_getNet $block $id]] getId] $id
  }
  set chains {}
  dict for { root members } $chain_nets {
    if { [llength $members] > 1 } {
      set bus [net_bus [odb::dbNet_getNet $block $root]]
      incr tally($bus,split) [expr { [llength $members] - 1 }]
      incr tally(total,split) [expr { [llength $members] - 1 }]
      lappend chains [list $root [llength $members]]
    }
  }

  # Report the cut
  set share [expr { 100.0 * $tally(total,nets) / $total_tracks }]
  lappend lines ""
  lappend lines [format "Cut %s at x = %.3f um: %d nets cross, %.1f%% of %d tracks; %d routed crossings, %.1f%%" \
    $cut_name [microns $cut_x] $tally(total,nets) $share $total_tracks $tally(total,routed) \
    [expr { 100.0 * $tally(total,routed) / $total_tracks }]]
  set layer_text {}
  if { [info exists routed_layer($cut_x)] } {
    foreach { layer count } [lsort -stride 2 -index 0 $routed_layer($cut_x)] {
      lappend layer_text "$layer $count"
    }
  }
  lappend lines "Routed crossings by layer: [join $layer_text {, }]"
  lappend lines [format "%-10s %6s %7s %7s %6s %6s %5s %7s %8s %6s" bus nets tracks control split logic scan \
    routed multiple extra]
  foreach bus [concat $bus_order total] {
    set values [lmap field $fields { set tally($bus,$field) }]
    set bus_share [expr { 100.0 * $tally($bus,nets) / $total_tracks }]
    lappend lines [format "%-10s %6d %6.1f%% %7d %6d %6d %5d %7d %8d %6d" $bus [lindex $values 0] $bus_share \
      {*}[lrange $values 1 end]]
    lappend rst_rows [list $cut_name $bus $bus_share {*}$values]
  }
  lappend lines "Control: nets that reach a cell of the control's guide. Split: nets that buffer chains add."
  lappend lines "Logic: nets driven, behind their buffers, by logic rather than a register, port or tile pin."
  lappend lines "Scan: nets that cross only for their scan load. Multiple: nets whose wires cross more than once."
  lappend lines "Extra: routed crossings beyond one for each net whose terminals lie on both sides."

  # Name the nets that cross most often
  lappend lines "Nets whose wires cross most often:"
  foreach entry [lrange [lsort -integer -decreasing -index 1 $multiples] 0 [expr { $top_count - 1 }]] {
    lassign $entry id count spanned
    set net [odb::dbNet_getNet $block $id]
    set side [expr { $spanned ? "ends on both sides" : "ends on one side" }]
    lappend lines [format "  %3d  %-10s %-18s %s" $count [net_bus $net] $side [net_label $net]]
  }
  lappend lines "Buffer chains with the most nets across:"
  foreach entry [lrange [lsort -integer -decreasing -index 1 $chains] 0 9] {
    lassign $entry root count
    set net [odb::dbNet_getNet $block $root]
    lappend lines [format "  %3d  %-10s %s" $count [net_bus $net] [net_label $net]]
  }
}

# Write the report
foreach line $lines {
  puts $line
}
set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
puts "Wrote $report_file"

# Write every crossing net where asked
if { [info exists ::env(DETAIL_FILE)] } {
  set stream [open $::env(DETAIL_FILE) w]
  puts $stream "cut\tbus\tspanned\trouted\tcontrol\tlogic\tscan_only\tlow_um\thigh_um\tnet"
  puts $stream [join $details "\n"]
  close $stream
  puts "Wrote $::env(DETAIL_FILE)"
}

# Write the table as reStructuredText where asked
if { [info exists ::env(RST_FILE)] } {
  set widths {20 10 5 6 7 5 5 4 6 8 5}
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set row_format "%-20s  %-10s  %5s  %6s  %7s  %5s  %5s  %4s  %6s  %8s  %5s"
  set stream [open $::env(RST_FILE) w]
  puts $stream $rule
  puts $stream [format $row_format Cut Bus Nets Tracks Control Split Logic Scan Routed Multiple Extra]
  puts $stream $rule
  set previous ""
  foreach row $rst_rows {
    lassign $row cut_name bus share nets control split logic scan wires multiple extra
    set shown [expr { $cut_name == $previous ? "" : $cut_name }]
    set previous $cut_name
    puts $stream [format $row_format $shown $bus $nets [format "%.1f%%" $share] $control $split $logic $scan \
      $wires $multiple $extra]
  }
  puts $stream $rule
  close $stream
  puts "Wrote $::env(RST_FILE)"
}
