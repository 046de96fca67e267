# Flat timing of the top with its tiles

# Read the options
# TILE_SIGNOFF_OUT and TOP_SIGNOFF_OUT are the sign-off output folders of the
# two levels. FLAT_CORNER is slow or fast, FLAT_LIB_FILES that corner's cell
# Liberty and FLAT_SPEF_CORNER sign-off's name for it. Slack up to
# FLAT_SLACK_THRESHOLD ps below zero is reported and allowed.
set corner $::env(FLAT_CORNER)
set spef_corner $::env(FLAT_SPEF_CORNER)
set tile_out $::env(TILE_SIGNOFF_OUT)
set top_out $::env(TOP_SIGNOFF_OUT)
set sdc_file $::env(FLAT_SDC)
set libraries $::env(FLAT_LIB_FILES)
set tile_instances $::env(FLAT_TILE_INSTANCES)
set slack_threshold $::env(FLAT_SLACK_THRESHOLD)
set report_file $::env(FLAT_REPORT)
set tile_module rfe_tile
set top_module rfe_top
set shown_paths 10
# FLAT_SORTED_PATHS sets how many paths of each path group each query lists
set sorted_paths [expr { [info exists ::env(FLAT_SORTED_PATHS)] ? $::env(FLAT_SORTED_PATHS) : 200 }]
set failures 0

set report [open $report_file w]

proc say { text } {
  puts $text
  puts $::report $text
}

proc pass { check text } {
  say "PASS $check: $text"
}

proc fail { check text } {
  incr ::failures
  say "FAIL $check: $text"
}

proc finish {} {
  if { $::failures > 0 } {
    say "FLAT TIMING FAILED at the $::corner corner: $::failures failures"
    close $::report
    exit 1
  }
  say "FLAT TIMING PASSED at the $::corner corner"
  close $::report
  exit 0
}

proc ps { value } {
  return [format "%.1f" $value]
}

# Name the part of the design that holds a pin: a tile copy or the top
proc part_of { name } {
  set head [lindex [split $name /] 0]
  if { [string first / $name] > 0 && $head in $::tile_instances } {
    return $head
  }
  return top
}

if { $corner ni {slow fast} } {
  fail options "FLAT_CORNER is '$corner', expected slow or fast"
  finish
}
if { ![string is double -strict $slack_threshold] || $slack_threshold < 0 } {
  fail options "FLAT_SLACK_THRESHOLD is '$slack_threshold', expected a slack in ps of 0 or more"
  finish
}

# Check the inputs
# Setup is judged at the slow corner, hold at both.
set checks(slow) {max min}
set checks(fast) {min}
set tile_netlist $tile_out/layout/final.v
set tile_spef $tile_out/parasitics/$spef_corner.spef
set top_netlist $top_out/layout/final.v
set top_spef $top_out/parasitics/$spef_corner.spef

say "Flat timing of $top_module with [llength $tile_instances] copies of $tile_module at the $corner corner"
say "  tile netlist    $tile_netlist"
say "  tile parasitics $tile_spef, once for each of $tile_instances"
say "  top netlist     $top_netlist"
say "  top parasitics  $top_spef"
say "  constraints     $sdc_file"
set missing 0
foreach file [list $tile_netlist $tile_spef $top_netlist $top_spef $sdc_file {*}$libraries] {
  if { ![file readable $file] } {
    incr missing
    fail inputs "$file is missing"
  }
}
if { [llength $libraries] == 0 } {
  incr missing
  fail inputs "no cell Liberty is given for the $corner corner"
}
if { $missing > 0 } {
  finish
}
pass inputs "[expr { [llength $libraries] + 5 }] files found"

# Link the top with the tile's netlist
# No LEF and no Liberty of the tile is read, so each copy links as the
# tile's own gates.
foreach library $libraries {
  read_liberty $library
}
read_verilog $tile_netlist
read_verilog $top_netlist
if { ![link_design $top_module] } {
  fail link "$top_module could not be linked"
  finish
}

# Count the cells of each part and find those left without a timing model
# Fill, tap and decap cells have no Liberty model and carry no signal.
set link_failures $failures
set unlinked 0
set physical 0
array set cell_count {}
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst is_hierarchical] } {
    continue
  }
  set name [get_full_name $inst]
  if { [$inst liberty_cell] eq "NULL" } {
    set master [get_property $inst ref_name]
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      incr physical
      continue
    }
    incr unlinked
    if { $unlinked <= 10 } {
      say "  $name is a $master, which no Liberty file holds"
    }
    continue
  }
  incr cell_count([part_of $name])
}
set copies 0
foreach tile $tile_instances {
  set inst [get_cells -quiet $tile]
  if { $inst eq "" } {
    fail link "$tile is not an instance of $top_module"
  } elseif { [get_property $inst ref_name] ne $tile_module || ![get_property $inst is_hierarchical] } {
    fail link "$tile is a [get_property $inst ref_name] leaf, expected the netlist of $tile_module"
  } else {
    incr copies
  }
}
foreach inst [get_cells -hierarchical -quiet -filter "ref_name == $tile_module" *] {
  if { [get_full_name $inst] ni $tile_instances } {
    fail link "[get_full_name $inst] is a copy of $tile_module outside FLAT_TILE_INSTANCES, so it gets no tile parasitics"
  }
}
set parts [list top {*}$tile_instances]
set counts {}
foreach part $parts {
  if { ![info exists cell_count($part)] } {
    set cell_count($part) 0
    fail link "$part holds no cell with a timing model"
  }
  lappend counts "$part $cell_count($part)"
}
if { $unlinked > 0 } {
  fail link "$unlinked cells have no timing model"
} elseif { $failures == $link_failures } {
  pass link "$copies copies of $tile_module linked as gates; cells by part: [join $counts {, }]; $physical fill, tap and decap cells left out"
}

# Read the parasitics
foreach tile $tile_instances {
  if { [get_cells -quiet $tile] ne "" } {
    puts "Reading $tile_spef for $tile"
    read_spef -path $tile $tile_spef
  }
}
puts "Reading $top_spef"
read_spef $top_spef

# Check that every loaded net got its parasitics
# Extraction writes no net without wires, so a driver whose net reaches no
# load (an unread input or a spare output) has none, and is left out.
proc has_load { name } {
  set object [get_pins -quiet $name]
  if { $object eq "" } {
    set object [get_ports -quiet $name]
  }
  if { $object eq "" } {
    return 1
  }
  set net [get_nets -quiet -of_objects $object]
  if { $net eq "" } {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set loaded 0
  while { [$pins has_next] } {
    set pin [$pins next]
    set direction [get_property $pin direction]
    if { [$pin is_top_level_port] ? $direction eq "output" : $direction in {input bidirect} } {
      set loaded 1
      break
    }
  }
  $pins finish
  return $loaded
}

set drivers 0
foreach pin [get_pins -hierarchical -quiet -filter "direction == output" *] {
  if { ![get_property $pin is_hierarchical] && [get_nets -quiet -of_objects $pin] ne "" } {
    incr drivers
  }
}
foreach port [get_ports -quiet -filter "direction == input"] {
  if { [get_nets -quiet -of_objects $port] ne "" } {
    incr drivers
  }
}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set kind ""
set found(none) ""
set found(part) ""
array set listed {none {} part {}}
set unloaded 0
set parsed 1
foreach line [split $text "\n"] {
  if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count] } {
    set kind none
    set found(none) $count
  } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] } {
    set kind part
    set found(part) $count
  } elseif { [regexp {^\s+(\S+)$} $line -> name] && $kind ne "" } {
    if { [has_load $name] } {
      lappend listed($kind) $name
    } else {
      incr unloaded
    }
  } elseif { [string trim $line] ne "" } {
    set parsed 0
  }
}
if { !$parsed || $found(none) eq "" || $found(part) eq "" \
  || $found(none) + $found(part) != [llength $listed(none)] + [llength $listed(part)] + $unloaded } {
  fail parasitics "the annotation report could not be read:\n$text"
} else {
  set counted [expr { $drivers - $unloaded }]
  set missing [llength $listed(none)]
  set partial [llength $listed(part)]
  set text [format "%d of %d drivers annotated, %d without parasitics, %d in part; %d drivers that reach no load and have no parasitics left out" \
    [expr { $counted - $missing - $partial }] $counted $missing $partial $unloaded]
  if { $missing + $partial == 0 } {
    pass parasitics $text
  } else {
    fail parasitics $text
    foreach kind {none part} {
      array unset by_part
      foreach name $listed($kind) {
        lappend by_part([part_of $name]) $name
      }
      foreach part $parts {
        if { [info exists by_part($part)] } {
          say [format "  %s: %d drivers %s, such as %s" $part [llength $by_part($part)] \
            [expr { $kind eq "none" ? "without parasitics" : "annotated in part" }] [join [lrange $by_part($part) 0 4] {, }]]
        }
      }
    }
  }
}

# Read the constraints after a built tree
# The SDC places its port delays at the mean clock arrival, which it reads
# from the propagated clocks once it is told that the tree is built.
puts "Reading $sdc_file"
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Check that every endpoint is constrained
# An input port that reaches no load has no path to time, so it is left out.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
set open_ends {}
set unread 0
set unclocked {}
set kind ""
set parsed 1
foreach line [split $text "\n"] {
  if { [regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.$} $line] } {
    set kind open
  } elseif { [regexp {^Warning: There (?:is|are) \d+ unclocked register/latch pins?\.$} $line] } {
    set kind unclocked
  } elseif { [regexp {^\s+(\S+)$} $line -> name] && $kind eq "open" } {
    set port [get_ports -quiet $name]
    if { $port ne "" && [get_property $port direction] eq "input" && ![has_load $name] } {
      incr unread
    } else {
      lappend open_ends $name
    }
  } elseif { [regexp {^\s+(\S+)$} $line -> name] && $kind eq "unclocked" } {
    lappend unclocked $name
  } elseif { [string trim $line] ne "" } {
    set parsed 0
  }
}
if { !$parsed } {
  fail constraints "the constraint check could not be read:\n$text"
} elseif { [llength $open_ends] + [llength $unclocked] > 0 } {
  fail constraints "[llength $open_ends] unconstrained endpoints and [llength $unclocked] unclocked register pins"
  foreach name [lrange [concat $open_ends $unclocked] 0 9] {
    say "  $name"
  }
} else {
  pass constraints "every endpoint constrained and every register clocked; $unread unread input ports left out"
}

# Sort the registers by part, for the queries of the paths through the top
set top_registers {}
set tile_registers {}
foreach register [all_registers -cells] {
  if { [part_of [get_full_name $register]] eq "top" } {
    lappend top_registers $register
  } else {
    lappend tile_registers $register
  }
}

# Judge setup and hold
proc path_class { start end } {
  set from [part_of $start]
  set to [part_of $end]
  if { $from eq "top" && $to eq "top" } {
    return "top only"
  } elseif { $from eq "top" } {
    return "top to tile"
  } elseif { $to eq "top" } {
    return "tile to top"
  } elseif { $from eq $to } {
    return "inside a tile"
  }
  return "tile to tile"
}

foreach side $checks($corner) {
  set name [expr { $side eq "max" ? "setup" : "hold" }]
  puts "Timing $name"
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  if { ![string is double -strict $wns] || ![string is double -strict $tns] || ![string is integer -strict $failing] } {
    fail $name "the slack figures could not be read: '$wns' '$tns' '$failing'"
    continue
  }
  set text "WNS [ps $wns] ps, TNS [ps $tns] ps, $failing failing endpoints, [expr { $slack_threshold > 0 ? "allowed down to -[ps $slack_threshold] ps" : "none allowed" }]"
  if { $wns >= -$slack_threshold } {
    pass $name $text
  } else {
    fail $name $text
  }

  # List the worst paths, one for each endpoint, and sort them by where they run
  # The eight copies of a tile path can fill the whole list, so each class of
  # paths that starts or ends in the top is listed by a query of its own, and
  # every class's worst slack is the worst over all the lists.
  set ends [find_timing_paths -path_delay $side -group_path_count $sorted_paths -endpoint_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    fail $name "no timed path found"
    continue
  }
  set top_starts [concat $top_registers [all_inputs -no_clocks]]
  set top_ends [concat $top_registers [all_outputs]]
  set queries [list [list $top_starts $top_ends]]
  if { [llength $tile_registers] > 0 } {
    lappend queries [list $tile_registers $top_ends] [list $top_starts $tile_registers]
  }
  foreach query $queries {
    lassign $query from to
    lappend ends {*}[find_timing_paths -path_delay $side -from $from -to $to \
      -group_path_count $sorted_paths -endpoint_path_count 1 -sort_by_slack]
  }
  set rows {}
  array unset class_count
  array unset class_worst
  array unset listed
  foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    if { [info exists listed($start,$end)] } {
      continue
    }
    set listed($start,$end) 1
    set slack [get_property $path_end slack]
    set class [path_class $start $end]
    lappend rows [list $slack $class $start $end]
    incr class_count($class)
    if { ![info exists class_worst($class)] || $slack < $class_worst($class) } {
      set class_worst($class) $slack
    }
  }
  set rows [lsort -real -index 0 $rows]
  say "  Worst $name paths, one for each endpoint (ps)"
  say [format "  %9s  %-13s  %s" Slack Class "Startpoint -> endpoint"]
  foreach row [lrange $rows 0 [expr { $shown_paths - 1 }]] {
    lassign $row slack class start end
    say [format "  %9.1f  %-13s  %s -> %s" $slack $class $start $end]
  }
  set pool [llength $rows]
  set top_rows [lrange $rows 0 [expr { $shown_paths - 1 }]]
  say [format "  %-13s  %9s  %9s  %11s" Class "In worst" "In worst" "Worst slack"]
  say [format "  %-13s  %9d  %9d" "" [llength $top_rows] $pool]
  foreach class {"inside a tile" "tile to top" "top to tile" "top only" "tile to tile"} {
    set shown [llength [lsearch -all -exact -index 1 $top_rows $class]]
    if { [info exists class_count($class)] } {
      say [format "  %-13s  %9d  %9d  %11.1f" $class $shown $class_count($class) $class_worst($class)]
    } else {
      say [format "  %-13s  %9d  %9d  %11s" $class 0 0 -]
    }
  }
}

# Report the clock latency at the registers of each part
# The latency of a register is taken midway between its early and late
# arrival, derates included, as the port budgets take it.
say "  Clock latency at rising-edge registers (ps)"
say [format "  %-6s %-8s %9s %9s %9s %9s %9s" Clock Part Registers Least Mean Most Spread]
foreach clock [all_clocks] {
  if { [get_property $clock is_virtual] } {
    continue
  }
  set clock_name [get_name $clock]
  array unset latencies
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { ![string is double -strict $late] || ![string is double -strict $early] } {
      fail latency "no clock arrival at [get_full_name $pin]"
      continue
    }
    lappend latencies([part_of [get_full_name $pin]]) [expr { ($late + $early) / 2.0 }]
  }
  set tile_values {}
  foreach part $parts {
    if { ![info exists latencies($part)] } {
      continue
    }
    set values $latencies($part)
    if { $part ne "top" } {
      lappend tile_values {*}$values
    }
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean($part) [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    say [format "  %-6s %-8s %9d %9.1f %9.1f %9.1f %9.1f" $clock_name $part [llength $values] \
      $least $mean($part) $most [expr { $most - $least }]]
  }
  if { [info exists latencies(top)] && [llength $tile_values] > 0 } {
    set tile_mean [expr { [tcl::mathop::+ {*}$tile_values] / [llength $tile_values] }]
    set least [tcl::mathfunc::min {*}$tile_values]
    set most [tcl::mathfunc::max {*}$tile_values]
    say [format "  %-6s %-8s %9d %9.1f %9.1f %9.1f %9.1f" $clock_name tiles [llength $tile_values] \
      $least $tile_mean $most [expr { $most - $least }]]
    set every [concat $latencies(top) $tile_values]
    set least [tcl::mathfunc::min {*}$every]
    set most [tcl::mathfunc::max {*}$every]
    say [format "  %-6s %-8s %9d %9.1f %9.1f %9.1f %9.1f" $clock_name all [llength $every] \
      $least [expr { [tcl::mathop::+ {*}$every] / [llength $every] }] $most [expr { $most - $least }]]
    say [format "  %-6s tiles' mean minus the top's mean: %.1f ps" $clock_name [expr { $tile_mean - $mean(top) }]]

    # The SDC sees the tiles' registers as its own here, so its port delays
    # count from the mean over all of them, where sign-off takes the top's.
    say [format "  %-6s port delays count from the mean over all registers, %.1f ps from the top's own mean" \
      $clock_name [expr { [tcl::mathop::+ {*}$every] / [llength $every] - $mean(top) }]]
  }
  array unset mean
}

finish
