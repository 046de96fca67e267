# Hold and repair buffers of the routed top

# Read the options
set corner $::env(BUFFER_CORNER)
# A stage's database with wires estimated from placement (BUFFER_DB and the
# platform's BUFFER_RC_TCL) stands in for the routed netlist and its SPEF
set database [expr { [info exists ::env(BUFFER_DB)] ? $::env(BUFFER_DB) : "" }]
if { $database eq "" } {
  set netlist $::env(BUFFER_NETLIST)
  set spef $::env(BUFFER_SPEF)
  set design_files [list $netlist $spef]
} else {
  set netlist $database
  set rc_script $::env(BUFFER_RC_TCL)
  set design_files [list $database $rc_script]
}
set sdc_file $::env(BUFFER_SDC)
set libraries $::env(BUFFER_LIB_FILES)
set tile_lib $::env(BUFFER_TILE_LIB)
set out_dir $::env(BUFFER_OUT)
# Stages in flow order, each a name and the DEF written after it, such as
# tree=4_cts.def; a buffer that no listed DEF holds came in after the last
set stage_defs [expr { [info exists ::env(BUFFER_STAGE_DEFS)] ? $::env(BUFFER_STAGE_DEFS) : "" }]
set last_stage [expr { [info exists ::env(BUFFER_LAST_STAGE)] ? $::env(BUFFER_LAST_STAGE) : "routed" }]
set top_module rfe_top
set tile_module rfe_tile
set failures 0

file mkdir $out_dir
set report [open $out_dir/$corner.rpt w]

proc say { text } {
  puts $text
  puts $::report $text
}

proc fail { check text } {
  incr ::failures
  say "FAIL $check: $text"
}

proc finish {} {
  if { $::failures > 0 } {
    say "BUFFER CLASSES FAILED at the $::corner corner: $::failures failures"
    close $::report
    exit 1
  }
  say "BUFFER CLASSES DONE at the $::corner corner"
  close $::report
  exit 0
}

proc ps { seconds } {
  return [sta::time_sta_ui $seconds]
}

proc median { values } {
  set values [lsort -real $values]
  set count [llength $values]
  if { $count == 0 } {
    return ""
  }
  set middle [expr { $count / 2 }]
  if { $count % 2 } {
    return [lindex $values $middle]
  }
  return [expr { ([lindex $values $middle-1] + [lindex $values $middle]) / 2.0 }]
}

proc leaf { name } {
  return [lindex [split $name /] end]
}

if { $corner ni {fast slow} } {
  fail options "BUFFER_CORNER is '$corner', expected fast or slow"
  finish
}

# Check the inputs
set missing 0
foreach file [list {*}$design_files $sdc_file $tile_lib {*}$libraries] {
  if { ![file readable $file] } {
    incr missing
    fail inputs "$file is missing"
  }
}
foreach entry $stage_defs {
  lassign [split $entry =] stage def
  if { $stage eq "" || ![file readable $def] } {
    incr missing
    fail inputs "stage DEF '$entry' is missing"
  }
}
if { [llength $libraries] == 0 } {
  incr missing
  fail inputs "no cell Liberty is given for the $corner corner"
}
if { $missing > 0 } {
  finish
}
say "Buffers of $top_module at the $corner corner"
if { $database eq "" } {
  say "  netlist      $netlist"
  say "  parasitics   $spef"
} else {
  say "  database     $database"
  say "  parasitics   estimated from placement"
}
say "  tile view    $tile_lib"
say "  constraints  $sdc_file"

# Read the tile's clock insertion from its view
# The view's arcs count from the tile's clock pin; its registers lie this far
# behind it, which the skew at a tile pin must add.
proc read_insertion { file } {
  set text [read [set channel [open $file]]]
  close $channel
  set tables {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if { ![regexp $pattern $text -> template values] } {
      return ""
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if { ![regexp $pattern $text -> index] } {
      return ""
    }
    dict set tables $side [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
  }
  return $tables
}

proc insertion { side slew } {
  lassign [dict get $::insertion $side] index values
  set last [expr { [llength $index] - 1 }]
  for { set i 0 } { $i < $last } { incr i } {
    if { $slew <= [lindex $index $i+1] } {
      break
    }
  }
  if { $i == $last } {
    incr i -1
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  return [expr { $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0) }]
}

set insertion [read_insertion $tile_lib]
if { $insertion eq "" } {
  fail inputs "the tile's view $tile_lib has no rising min and max clock tree path on its clock pin"
  finish
}

# Link the top with the tile's view
foreach library $libraries {
  read_liberty $library
}
read_liberty $tile_lib
if { $database eq "" } {
  read_verilog $netlist
  if { ![link_design $top_module] } {
    fail link "$top_module could not be linked"
    finish
  }
} else {
  read_db $database
}
set unlinked 0
foreach inst [get_cells *] {
  if { [$inst liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $inst ref_name]] } {
    incr unlinked
    if { $unlinked <= 5 } {
      say "  [get_full_name $inst] is a [get_property $inst ref_name], which no Liberty file holds"
    }
  }
}
if { $unlinked > 0 } {
  fail link "$unlinked cells have no timing model"
  finish
}

# Read the parasitics and check every loaded driver
if { $database ne "" } {
  source $rc_script
  estimate_parasitics -placement
  say "PASS parasitics: estimated from placement"
} else {
  read_spef $spef
  with_output_to_variable text { report_parasitic_annotation }
  if { ![regexp {Found (\d+) unannotated drivers} $text -> none] || ![regexp {Found (\d+) partially unannotated drivers} $text -> part] } {
    fail parasitics "the annotation report could not be read:\n$text"
    finish
  }
  # A driver that reaches no load has no parasitics, and is left out
  set unloaded 0
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  foreach line [split $text "\n"] {
    if { ![regexp {^\s+(\S+)$} $line -> name] } {
      continue
    }
    set object [get_pins -quiet $name]
    if { $object eq "" } {
      set object [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $object]
    if { $net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0 } {
      incr unloaded
    }
  }
  set open [expr { $none + $part - $unloaded }]
  if { $open > 0 } {
    fail parasitics "$open loaded drivers have no or partial parasitics"
    finish
  }
  say "PASS parasitics: every loaded driver annotated ($unloaded unloaded drivers left out)"
}

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
say "  hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

# Find the reference pins of the port budgets
array set reference {}
set clocks {}
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } {
    lappend clocks [get_name $clock]
  }
}
foreach clock $clocks {
  set options [at_mean_arrival $clock]
  set at [lsearch -exact $options -reference_pin]
  if { $at < 0 } {
    fail constraints "the port budgets of $clock have no reference pin: $options"
    finish
  }
  set reference($clock) [lindex $options $at+1]
  say "  $clock port budgets count from [get_full_name $reference($clock)]"
}

# Read which stage each cell came in at
array set first_stage {}
foreach entry [lreverse $stage_defs] {
  lassign [split $entry =] stage def
  set channel [open $def]
  set inside 0
  set count 0
  while { [gets $channel line] >= 0 } {
    if { !$inside } {
      set inside [string match "COMPONENTS *" $line]
      continue
    }
    if { [string match "END COMPONENTS*" $line] } {
      break
    }
    if { [regexp {^\s*-\s+(\S+)} $line -> name] } {
      set first_stage([string map {\\ {}} $name]) $stage
      incr count
    }
  }
  close $channel
  if { $count == 0 } {
    fail inputs "$def holds no components"
  }
}

proc stage_of { name } {
  if { [info exists ::first_stage($name)] } {
    return $::first_stage($name)
  }
  return $::last_stage
}

# Name the kind of a pin for the path classes
proc pin_part { pin } {
  if { [catch { $pin instance } inst] || $inst eq "NULL" || [$pin is_top_level_port] } {
    return port
  }
  if { [get_property $inst ref_name] eq $::tile_module } {
    return tile
  }
  return top
}

proc port_group { name } {
  regsub {\[.*} $name {} base
  switch -glob -- $base {
    rec_valid - rec_data { return record }
    frsp_valid - frsp_data { return response }
    blk_ready - attr_ready { return ready }
    scan_in - scan_out - scan_en - test_mode { return scan }
    paddr - psel - penable - pwrite - pwdata - prdata - pready - pslverr { return apb }
  }
  return other
}

# Sort a path by where it starts and ends
# Shift paths come first: a scan input or output, a scan pin of a register or
# tile, or the scan enable. Then the APB clock's paths and those of the
# configuration registers on either clock, the inputs by group, and the rest
# by the parts that launch and capture.
set configuration_units {^(u_apb_regs|u_cfg_cdc|g_column\[\d+\]\.u_column_cfg)\.}
proc path_class { start end start_clock end_clock } {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_part [pin_part $start]
  set end_part [pin_part $end]
  set start_group [expr { $start_part eq "port" ? [port_group $start_name] : "" }]
  set end_group [expr { $end_part eq "port" ? [port_group $end_name] : "" }]
  set start_pin [expr { $start_part eq "port" ? "" : [get_property $start lib_pin_name] }]
  set end_pin [expr { $end_part eq "port" ? "" : [get_property $end lib_pin_name] }]
  if { $start_group eq "scan" || $end_group eq "scan" || ($end_part eq "top" && $end_pin in {SI SE}) \
    || ($end_part eq "tile" && [string match scan_* $end_pin]) || ($start_part eq "tile" && [string match scan_* $start_pin]) } {
    return scan
  }
  if { $start_clock eq "pclk" || $end_clock eq "pclk" || $start_group eq "apb" || $end_group eq "apb" \
    || [regexp $::configuration_units $start_name] || [regexp $::configuration_units $end_name] } {
    return configuration
  }
  if { $start_part eq "port" } {
    if { $start_group in {record response ready} } {
      return $start_group
    }
    return "other input"
  }
  if { $start_part eq "tile" } {
    return [dict get {tile "tile to tile" top "tile to top" port "tile to output"} $end_part]
  }
  if { $end_part eq "tile" } {
    return "top to tile"
  }
  if { $end_part eq "port" } {
    return "top to output"
  }
  return "inside top"
}

# Clock arrival at the launching or capturing register, in ps
# A tile's registers lie the view's insertion behind its clock pin.
proc register_arrival { pin side } {
  set arrival [get_property $pin [expr { $side eq "min" ? "arrival_min_rise" : "arrival_max_rise" }]]
  if { [pin_part $pin] eq "tile" } {
    set slew [get_property $pin [expr { $side eq "min" ? "slew_min_rise" : "slew_max_rise" }]]
    set arrival [expr { $arrival + [insertion $side $slew] }]
  }
  return $arrival
}

proc clock_pin_of { pin } {
  set inst [$pin instance]
  foreach candidate [get_pins -of_objects $inst] {
    if { [sta::is_clock $candidate] && [get_property $candidate direction] eq "input" } {
      return $candidate
    }
  }
  return ""
}

# Collect the hold buffers
set hold_buffers {}
set hold_names [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if { [regexp {^hold\d+$} [leaf $name]] } {
    lappend hold_buffers $inst
    dict set hold_names $name 1
  }
}
if { [llength $hold_buffers] == 0 } {
  fail hold "no hold buffers (cells named hold<N>) in $netlist"
  finish
}
say "  [llength $hold_buffers] hold buffers"

proc cell_pin { inst direction } {
  return [lindex [get_pins -of_objects $inst -filter "direction == $direction"] 0]
}

proc driver_of { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { $driver eq "" } {
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  return [lindex $driver 0]
}

# Walk each buffer back to the first of its chain
array set root {}
foreach inst $hold_buffers {
  set name [get_full_name $inst]
  set first $inst
  set seen 0
  while { 1 } {
    set driver [driver_of [cell_pin $first input]]
    if { $driver eq "" || [pin_part $driver] ne "top" || ![dict exists $hold_names [get_full_name [$driver instance]]] } {
      break
    }
    set first [$driver instance]
    if { [incr seen] > 1000 } {
      fail hold "$name sits in a loop of hold buffers"
      finish
    }
  }
  set root($name) [get_full_name $first]
}

# Time the worst hold path from each chain's first buffer to each of its endpoints
# The class of an endpoint is that of this path, and its skew is the capture
# clock's late arrival less the launch clock's early arrival and the
# reconvergence credit.
set endpoint_file [open $out_dir/${corner}_endpoints.tsv w]
puts $endpoint_file [join {chain endpoint class startpoint slack_ps launch_ps capture_ps crpr_ps skew_ps hold_buffers hold_delay_ps} \t]
array set path_info {}
array set buffer_ends {}
set unreached 0
set untimed 0
foreach inst $hold_buffers {
  set name [get_full_name $inst]
  set ends [get_fanout -from [cell_pin $inst output] -endpoints_only -flat]
  set buffer_ends($name) {}
  if { [llength $ends] == 0 } {
    incr unreached
    if { $unreached <= 5 } {
      say "  $name reaches no endpoint"
    }
    continue
  }
  set first $root($name)
  foreach end $ends {
    set end_name [get_full_name $end]
    lappend buffer_ends($name) $end_name
    if { [info exists path_info($first,$end_name)] } {
      continue
    }
    set path_end [lindex [find_timing_paths -path_delay min -through [cell_pin [get_cells $first] input] -to $end] 0]
    if { $path_end eq "" } {
      set path_info($first,$end_name) untimed
      incr untimed
      if { $untimed <= 5 } {
        say "  no hold path from $first to $end_name"
      }
      continue
    }
    set start [get_property $path_end startpoint]
    set start_clock [get_name [get_property $path_end startpoint_clock]]
    set end_clock [get_name [get_property $path_end endpoint_clock]]
    set points [get_property $path_end points]
    if { [pin_part $start] eq "port" } {
      set launch [register_arrival $reference($start_clock) min]
    } else {
      set launch [register_arrival [clock_pin_of $start] min]
    }
    if { [pin_part $end] eq "port" } {
      set capture [ps [$path_end target_clk_delay]]
    } else {
      set capture [register_arrival [clock_pin_of $end] max]
    }
    # The timer gives the credit as the change to the required time, negative for hold
    set crpr [expr { 0.0 - [ps [$path_end check_crpr]] }]
    set skew [expr { $capture - $launch - $crpr }]

    # Sum the delay of the hold buffers on the path
    set count 0
    set delay 0.0
    set previous ""
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { [pin_part $pin] eq "top" && [dict exists $hold_names [get_full_name [$pin instance]]] } {
        if { [get_property $pin direction] eq "output" } {
          incr count
          set delay [expr { $delay + $arrival - $previous }]
        }
      }
      set previous $arrival
    }
    set class [path_class $start $end $start_clock $end_clock]
    set path_info($first,$end_name) $class
    puts $endpoint_file [join [list $first $end_name $class [get_full_name $start] \
      [format %.2f [get_property $path_end slack]] [format %.2f $launch] [format %.2f $capture] \
      [format %.2f $crpr] [format %.2f $skew] $count [format %.2f $delay]] \t]
    lappend class_skew($class) $skew
    lappend class_slack($class) [get_property $path_end slack]
  }
}
close $endpoint_file
if { $unreached > 0 } {
  fail hold "$unreached hold buffers reach no endpoint"
}
if { $untimed > 0 } {
  fail hold "$untimed endpoints of hold chains have no hold path through their chain"
}

# Give each buffer the class of most of its endpoints
set buffer_file [open $out_dir/${corner}_hold.tsv w]
puts $buffer_file [join {buffer cell stage chain class endpoints classes} \t]
set shared 0
foreach inst $hold_buffers {
  set name [get_full_name $inst]
  array unset votes
  foreach end_name $buffer_ends($name) {
    set class $path_info($root($name),$end_name)
    if { $class ne "untimed" } {
      incr votes($class)
    }
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 [array get votes]]]
  if { [llength $ranked] == 0 } {
    set class untimed
  } else {
    set class [lindex $ranked 0]
  }
  if { [llength $ranked] > 2 } {
    incr shared
  }
  set stage [stage_of $name]
  incr class_count($class)
  incr class_stage($class,$stage)
  set stages($stage) 1
  puts $buffer_file [join [list $name [get_property $inst ref_name] $stage $root($name) $class \
    [llength $buffer_ends($name)] [join $ranked ,]] \t]
}
close $buffer_file

# Report the classes
set order {record response ready "top to tile" "tile to top" "tile to output" "inside top" scan configuration "top to output" "other input" "tile to tile" untimed}
set stage_list {}
foreach entry $stage_defs {
  lappend stage_list [lindex [split $entry =] 0]
}
lappend stage_list $last_stage
say "  Hold buffers by the class of most of their endpoints; $shared buffers pad endpoints of more than one class"
say [format "  %-14s %7s %9s %9s %9s  %s" Class Buffers Endpoints "Skew" "Slack" "By stage ([join $stage_list {, }])"]
set total 0
foreach class $order {
  if { ![info exists class_count($class)] } {
    continue
  }
  set by_stage {}
  foreach stage $stage_list {
    lappend by_stage [expr { [info exists class_stage($class,$stage)] ? $class_stage($class,$stage) : 0 }]
  }
  set ends [expr { [info exists class_skew($class)] ? [llength $class_skew($class)] : 0 }]
  set skew [expr { $ends ? [format %.1f [median $class_skew($class)]] : "-" }]
  set slack [expr { $ends ? [format %.1f [median $class_slack($class)]] : "-" }]
  say [format "  %-14s %7d %9d %9s %9s  %s" $class $class_count($class) $ends $skew $slack [join $by_stage {, }]]
  incr total $class_count($class)
}
say [format "  %-14s %7d" total $total]
say "  Skew and slack are medians over the endpoints, in ps."

# Record every endpoint's worst hold and setup slack
# Hold misses left by a stage's repair show here, with the setup slack that
# padding them would take.
array set setup_slack {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set setup_slack([get_full_name [get_property $path_end endpoint]]) [get_property $path_end slack]
}
set ends_file [open $out_dir/${corner}_ends.tsv w]
puts $ends_file [join {endpoint class startpoint hold_ps setup_ps} \t]
set misses 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set end_name [get_full_name $end]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set class [path_class $start $end [expr { $start_clock eq "NULL" ? "" : [get_name $start_clock] }] \
    [expr { $end_clock eq "NULL" ? "" : [get_name $end_clock] }]]
  set hold [get_property $path_end slack]
  set setup [expr { [info exists setup_slack($end_name)] ? [format %.2f $setup_slack($end_name)] : "-" }]
  puts $ends_file [join [list $end_name $class [get_full_name $start] [format %.2f $hold] $setup] \t]
  if { $hold < 0 } {
    incr misses
    incr class_misses($class)
  }
}
close $ends_file
say "  $misses endpoints miss hold[expr { $misses ? ": " : "" }][join [lmap {class count} [array get class_misses] { list $class $count }] {, }]"

# Record every register's clock arrival and the clock gate ahead of it
proc gate_of { pin } {
  set driver [driver_of $pin]
  while { $driver ne "" && [pin_part $driver] eq "top" } {
    set inst [$driver instance]
    set cell [get_property $inst ref_name]
    if { [string match ICG* $cell] } {
      return [list [get_full_name $inst] $cell]
    }
    set input [cell_pin $inst input]
    if { $input eq "" } {
      break
    }
    set driver [driver_of $input]
  }
  return {- -}
}

set register_file [open $out_dir/${corner}_registers.tsv w]
puts $register_file [join {clock_pin clock gate gate_cell early_ps late_ps} \t]
foreach clock $clocks {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    lassign [gate_of $pin] gate gate_cell
    puts $register_file [join [list [get_full_name $pin] $clock $gate $gate_cell \
      [format %.2f [register_arrival $pin min]] [format %.2f [register_arrival $pin max]]] \t]
  }
}
foreach clock $clocks {
  puts $register_file [join [list [get_full_name $reference($clock)] $clock reference - \
    [format %.2f [register_arrival $reference($clock) min]] [format %.2f [register_arrival $reference($clock) max]]] \t]
}
close $register_file

# Record the repair and port buffers
# Each gets its cell, its stage, its loads, its net's wire capacitance and the
# worst setup and hold slack through it.
set repair_file [open $out_dir/${corner}_repair.tsv w]
puts $repair_file [join {cell_name kind cell stage loads wire_ff setup_ps hold_ps} \t]
set scene [sta::cmd_corner]
set repairs 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if { ![regexp {^(rebuffer|load_slew|remap|input|output|port_buffer|scan_port_buffer|apb_reset_delay|u_tile\d_clock_delay)} [leaf $name] -> kind] } {
    continue
  }
  regsub {^u_tile\d_} $kind tile_ kind
  set output [cell_pin $inst output]
  set net [get_nets -quiet -of_objects $output]
  set loads 0
  set wire 0.0
  if { $net ne "" } {
    set loads [expr { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] }]
    set wire [expr { [$net wire_capacitance $scene max] * 1e15 }]
  }
  set slacks {}
  foreach side {max min} {
    set path_end [lindex [find_timing_paths -path_delay $side -through $output] 0]
    lappend slacks [expr { $path_end eq "" ? "-" : [format %.2f [get_property $path_end slack]] }]
  }
  puts $repair_file [join [list $name $kind [get_property $inst ref_name] [stage_of $name] $loads [format %.2f $wire] {*}$slacks] \t]
  incr repairs
}
close $repair_file
say "  $repairs repair, port and delay cells recorded"
finish
