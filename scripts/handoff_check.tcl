# Read-back of the hand-off views

# Read the options
# HANDOFF_STEP is netlist or view (OpenROAD), or timing or resolved
# (OpenSTA). Each step is a session of its own, so that a level's own LEF
# macro and its linked netlist never share a database.
set step $::env(HANDOFF_STEP)
set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
set tile rfe_tile
set failures 0
set report_name ${level}_$step
if { $step eq "timing" } {
  append report_name _$::env(HANDOFF_CORNER)
} elseif { $step eq "resolved" } {
  set report_name ${level}_$::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER)
}
set report [open $work/$report_name.rpt w]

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
    say "HANDOFF $::step $::level FAILED: $::failures failures"
    close $::report
    exit 1
  }
  say "HANDOFF $::step $::level PASSED"
  close $::report
  exit 0
}

proc need { files } {
  set missing 0
  foreach file $files {
    if { ![file readable $file] } {
      fail inputs "$file is missing"
      incr missing
    }
  }
  if { $missing > 0 } {
    finish
  }
}

# Compare two lists of NAME DIRECTION pairs both ways
# Names missing on either side and direction mismatches are listed, ten of
# each at most.
proc compare_pins { check left_name left right_name right } {
  array set left_dir {}
  array set right_dir {}
  foreach {name direction} $left {
    set left_dir($name) $direction
  }
  foreach {name direction} $right {
    set right_dir($name) $direction
  }
  set only_left [lsort [lmap name [array names left_dir] { if { [info exists right_dir($name)] } continue; set name }]]
  set only_right [lsort [lmap name [array names right_dir] { if { [info exists left_dir($name)] } continue; set name }]]
  set turned {}
  foreach name [lsort [array names left_dir]] {
    if { [info exists right_dir($name)] && $left_dir($name) ne $right_dir($name) } {
      lappend turned "$name ($left_dir($name) in $left_name, $right_dir($name) in $right_name)"
    }
  }
  if { [llength $only_left] + [llength $only_right] + [llength $turned] == 0 } {
    pass $check "the [array size left_dir] pins of $left_name match the ports of $right_name in name and direction"
    return
  }
  fail $check "pins against ports: [llength $only_left] only in $left_name, [llength $only_right] only in $right_name, [llength $turned] with another direction"
  foreach {what names} [list "only in $left_name" $only_left "only in $right_name" $only_right "direction" $turned] {
    foreach name [lrange $names 0 9] {
      say "  $what: $name"
    }
  }
}

# Lower-case direction of an odb terminal
proc io_type { term } {
  return [string tolower [$term getIoType]]
}

# Read the technology and cell LEFs of the platform
proc read_platform_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

# Signal pins of a library cell as NAME DIRECTION pairs
# Bus ports are left out, and their bits kept.
proc liberty_pins { cell } {
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if { [$pin is_bus] || [$pin is_pwr_gnd] } {
      continue
    }
    lappend pins [get_name $pin] [get_property $pin direction]
  }
  return $pins
}

# Check that every loaded driver of the level has parasitics
proc check_parasitics {} {
  with_output_to_variable text { report_parasitic_annotation }
  if { [regexp {Found (\d+) unannotated drivers} $text -> missing] && $missing > 0 } {
    set loaded 0
    with_output_to_variable listed { report_parasitic_annotation -report_unannotated }
    foreach line [split $listed "\n"] {
      if { [regexp {^\s+(\S+)$} $line -> name] } {
        set pin [get_pins -quiet $name]
        if { $pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] > 0 } {
          incr loaded
        }
      }
    }
    if { $loaded > 0 } {
      fail parasitics "$loaded loaded drivers of $::level have no parasitics"
    } else {
      pass parasitics "every loaded driver annotated; $missing drivers without load and parasitics left out"
    }
  } else {
    pass parasitics "every driver annotated"
  }
}

# Worst slack of the paths that the options select, in ps
# A search frees the paths of the one before, so each slack is read at once.
proc worst_path_slack { args } {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return [expr { $worst eq "" ? "-" : [format %.1f $worst] }]
}

switch $step {
  netlist {
    # Link the level's netlist, the top with the tile as its LEF macro and Liberty view
    set netlist $views/$level/$level.v
    set libraries $::env(HANDOFF_LIB_FILES)
    set inputs [list $netlist {*}$libraries]
    if { $level ne $tile } {
      lappend inputs $::env(HANDOFF_TILE_VIEWS)/$tile.lef $::env(HANDOFF_TILE_VIEWS)/${tile}_slow.lib
    }
    need $inputs
    read_platform_lefs
    foreach library $libraries {
      read_liberty $library
    }
    if { $level ne $tile } {
      read_lef $::env(HANDOFF_TILE_VIEWS)/$tile.lef
      read_liberty $::env(HANDOFF_TILE_VIEWS)/${tile}_slow.lib
    }
    read_verilog $netlist
    if { [catch { link_design $level } message] } {
      fail link "$level could not be linked: $message"
      finish
    }
    set block [ord::get_db_block]

    # Count the instances that have no LEF master or no timing model
    set cells 0
    set unmodelled 0
    foreach inst [$block getInsts] {
      incr cells
      set master [$inst getMaster]
      if { [$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]] } {
        continue
      }
      if { [get_lib_cells -quiet */[$master getName]] eq "" } {
        incr unmodelled
        if { $unmodelled <= 10 } {
          say "  [$inst getName] is a [$master getName], which no Liberty file holds"
        }
      }
    }
    if { $unmodelled > 0 } {
      fail link "$unmodelled of $cells instances have no timing model"
    } else {
      pass link "$level linked, $cells instances, each with a LEF master and, but for physical cells, a timing model"
    }

    # Check that each tile copy is the tile's macro and every connection meets a pin of it
    if { $level ne $tile } {
      set copies 0
      set mismatched 0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if { [$master getName] ne $tile } {
          continue
        }
        incr copies
        if { ![$master isBlock] } {
          fail macro "[$inst getName] is a $tile of class [$master getType], expected a block macro"
        }
      }
      if { $copies == 0 } {
        fail macro "no instance of $tile in $level"
      } else {
        pass macro "$copies copies of $tile, each the macro of $tile.lef"
      }

      # A connection to a pin that the macro lacks is dropped by the linker with a
      # warning, so the pins that the netlist's text connects are counted instead.
      set lef_pins {}
      foreach mterm [[[ord::get_db] findMaster $tile] getMTerms] {
        dict set lef_pins [$mterm getName] 1
      }
      set unknown {}
      set stream [open $netlist]
      set inst ""
      while { [gets $stream line] >= 0 } {
        if { $inst eq "" && [regexp "^\\s*$tile\\s+(\\S+)\\s*\\(" $line -> inst] } {
          set body ""
        }
        if { $inst eq "" } {
          continue
        }
        append body $line
        if { [string match {*);} [string trim $line]] } {
          foreach {match pin} [regexp -all -inline {\.([A-Za-z_][\w$]*)\s*\(} $body] {
            if { ![dict exists $lef_pins $pin] && ![dict exists $lef_pins "$pin\[0\]"] } {
              lappend unknown "$inst.$pin"
            }
          }
          set inst ""
        }
      }
      close $stream
      if { [llength $unknown] > 0 } {
        fail macro "[llength $unknown] connections of the netlist meet no pin of $tile.lef"
        foreach name [lrange $unknown 0 9] {
          say "  $name"
        }
      } else {
        pass macro "every connection of the netlist to a copy of $tile meets a pin of $tile.lef"
      }
    }

    # Write the level's ports for the view step
    set ports {}
    foreach bterm [$block getBTerms] {
      if { [$bterm getSigType] in {POWER GROUND} } {
        continue
      }
      lappend ports [$bterm getName] [io_type $bterm]
    }
    set stream [open $work/$level.ports w]
    puts $stream $ports
    close $stream
    pass ports "[expr { [llength $ports] / 2 }] signal ports of the netlist written to $work/$level.ports"
  }

  view {
    # Read the level as a block: its LEF macro and each Liberty view
    set lef $views/$level/$level.lef
    set corners {slow typical fast}
    set inputs [list $work/$level.ports $lef]
    foreach corner $corners {
      lappend inputs $views/$level/${level}_$corner.lib
    }
    need $inputs
    set stream [open $work/$level.ports]
    set ports [read $stream]
    close $stream
    read_lef $::env(TECH_LEF)
    read_lef $lef
    set master [[ord::get_db] findMaster $level]
    if { $master eq "NULL" } {
      fail lef "$lef holds no macro $level"
      finish
    }
    set pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } {
        lappend supplies [$mterm getName]
        continue
      }
      lappend pins [$mterm getName] [io_type $mterm]
    }
    if { [lsort $supplies] eq {VDD VSS} } {
      pass supplies "$level.lef has the supply pins VDD and VSS"
    } else {
      fail supplies "$level.lef has the supply pins '[lsort $supplies]', expected VDD and VSS"
    }
    compare_pins lef "$level.lef" $pins "the netlist" $ports

    foreach corner $corners {
      read_liberty $views/$level/${level}_$corner.lib
      set cell [get_lib_cells -quiet ${level}_$corner/$level]
      if { $cell eq "" } {
        fail liberty "${level}_$corner.lib holds no cell $level in a library ${level}_$corner"
        continue
      }
      compare_pins liberty "${level}_$corner.lib" [liberty_pins $cell] "the netlist" $ports
    }
  }

  timing {
    # Time the top from the tile's Liberty views and the top's parasitics
    set corner $::env(HANDOFF_CORNER)
    set spef_corner [dict get {slow SS fast FF} $corner]
    set libraries $::env(HANDOFF_LIB_FILES)
    set netlist $views/$level/$level.v
    set tile_lib $::env(HANDOFF_TILE_VIEWS)/${tile}_$corner.lib
    set spef $views/$level/${level}_$spef_corner.spef
    if { ![file exists $spef] } {
      set spef $views/$level/$level.spef
    }
    set sdc $views/$level/${level}_func.sdc
    set flat_report $::env(HANDOFF_FLAT)/$corner.rpt
    need [list $netlist $tile_lib $spef $sdc $flat_report {*}$libraries]
    say "Timing of $level from the views of $tile at the $corner corner"
    say "  netlist      $netlist"
    say "  tile view    $tile_lib"
    say "  parasitics   $spef"
    say "  constraints  $sdc"
    say "  flat timing  $flat_report"

    foreach library $libraries {
      read_liberty $library
    }
    read_liberty $tile_lib
    read_verilog $netlist
    if { ![link_design $level] } {
      fail link "$level could not be linked"
      finish
    }
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Check that every loaded net of the top got its parasitics
    check_parasitics

    # Check that flat timing read the same top
    # Its report counts the top's own cells, which must equal the cells of this
    # netlist that are no tile.
    set stream [open $flat_report]
    set flat_text [read $stream]
    close $stream
    set top_cells [llength [get_cells -quiet -filter "ref_name != $tile" *]]
    if { ![regexp {cells by part: top (\d+)} $flat_text -> flat_cells] } {
      fail flat "flat timing's report $flat_report counts no cells of the top"
      finish
    } elseif { $flat_cells != $top_cells } {
      fail flat "flat timing read a top of $flat_cells cells, this netlist has $top_cells, so the two can't be compared"
      finish
    }
    pass flat "flat timing read a top of the same $top_cells cells"

    # Compare worst slack with flat timing
    # Flat timing also sees paths inside the tiles, which the views hide, so the
    # comparison takes flat timing's worst path that starts or ends in the top.
    set margin $::env(HANDOFF_SLACK_MARGIN)
    set checks [dict get {slow {setup max} fast {hold min}} $corner]
    if { $corner eq "slow" } {
      lappend checks hold min
    }
    foreach {name side} $checks {
      set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
      set failing [sta::endpoint_violation_count $side]
      if { ![regexp "(?n)^(PASS|FAIL) $name: WNS (-?\[0-9.\]+) ps" $flat_text -> flat_verdict flat_wns] } {
        fail $name "flat timing's report $flat_report gives no $name WNS"
        continue
      }

      # Take the worst class that crosses or stays in the top from flat timing's table
      set section [string range $flat_text [string first "Worst $name paths" $flat_text] end]
      set flat_top ""
      foreach class {"tile to top" "top to tile" "top only" "tile to tile"} {
        if { [regexp "(?n)^  $class +\\d+ +\\d+ +(-?\[0-9.\]+)$" $section -> worst] \
          && ($flat_top eq "" || $worst < $flat_top) } {
          set flat_top $worst
        }
      }
      set views_wns [format %.1f $wns]
      say [format "  %-6s views WNS %8.1f ps, %d failing; flat WNS %8s ps, in paths through the top %8s ps" \
        $name $wns $failing $flat_wns [expr { $flat_top eq "" ? "-" : $flat_top }]]
      if { $flat_top eq "" } {
        fail $name "flat timing lists no path through the top among its worst, so the views can't be compared"
        continue
      }
      set difference [expr { $views_wns - $flat_top }]
      set text [format "views %.1f ps against flat %.1f ps through the top (%+.1f ps), flat WNS %.1f ps, margin %.1f ps" \
        $views_wns $flat_top $difference $flat_wns $margin]
      if { $wns < 0 } {
        fail $name "$text; the views fail timing"
      } elseif { abs($difference) > $margin } {
        fail $name "$text; the views and flat timing part"
      } else {
        pass $name $text
      }
    }

    # Show the worst slack into and out of the tiles' pins
    # Flat timing's table seldom lists these paths among its worst, so they are
    # shown, not judged.
    set tile_cells [get_cells -quiet -filter "ref_name == $tile" *]
    set tile_inputs [get_pins -quiet -of_objects $tile_cells -filter "direction == input"]
    set tile_outputs [get_pins -quiet -of_objects $tile_cells -filter "direction == output"]
    foreach {name side} $checks {
      set slack_into [worst_path_slack -to $tile_inputs -path_delay $side]
      set slack_out [worst_path_slack -through $tile_outputs -path_delay $side]
      say [format "  %-6s views, worst into the tiles' pins %8s ps, out of them %8s ps" $name $slack_into $slack_out]
    }
    report_checks -path_delay max -format end -group_path_count 5 > $work/${level}_timing_$corner.paths
    report_checks -path_delay min -format end -group_path_count 5 >> $work/${level}_timing_$corner.paths
  }

  resolved {
    # Time the level with the resolved SDC of one mode and corner
    # The session reads the hand-off files and nothing else: no sign-off Tcl, no
    # variable of the flow, and clocks as the file sets them.
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    set netlist $views/$level/$level.v
    set spef $::env(HANDOFF_SPEF)
    set sdc $views/$level/${level}_${mode}_$corner.sdc
    set libraries $::env(HANDOFF_LIB_FILES)
    set slacks $::env(HANDOFF_SLACKS)
    set signoff_report $::env(HANDOFF_SIGNOFF_REPORT)
    need [list $netlist $spef $sdc $slacks $signoff_report {*}$libraries]
    say "Timing of $level, $mode mode, $corner corner, from the hand-off folder"
    say "  netlist      $netlist"
    say "  parasitics   $spef"
    say "  constraints  $sdc"

    # Check that the file stands alone
    set stream [open $sdc]
    set sdc_lines [split [read $stream] "\n"]
    close $stream
    set leftovers 0
    foreach line $sdc_lines {
      if { [string index [string trim $line] 0] ne "#"
           && [regexp {(^|\s)source\s|at_mean_arrival|mean_clock_arrival|-reference_pin} $line] } {
        incr leftovers
        say "  not plain SDC: $line"
      }
    }
    if { $leftovers > 0 } {
      fail plain "$leftovers lines of ${level}_${mode}_$corner.sdc source a file or call at_mean_arrival"
    } elseif { ![string match "*Generated by scripts/handoff_sdc.tcl*" [lindex $sdc_lines 1]] } {
      fail plain "${level}_${mode}_$corner.sdc has no generated header"
    } else {
      pass plain "${level}_${mode}_$corner.sdc sources nothing and calls no at_mean_arrival"
    }

    foreach library $libraries {
      read_liberty $library
    }
    read_verilog $netlist
    if { ![link_design $level] } {
      fail link "$level could not be linked"
      finish
    }
    read_spef $spef
    check_parasitics
    read_sdc $sdc
    set still_ideal [lmap clock [all_clocks] { expr { [get_property $clock is_propagated] ? [continue] : [get_name $clock] } }]
    if { [llength $still_ideal] > 0 } {
      fail clocks "the SDC leaves [join $still_ideal {, }] ideal, so the port delays do not apply"
    } else {
      pass clocks "[llength [all_clocks]] clocks, each propagated by the SDC"
    }

    # Compare every port's slack with the committed SDC's in the generator's session
    set stream [open $slacks]
    gets $stream
    set compared 0
    set parted {}
    set worst_difference 0.0
    while { [gets $stream line] >= 0 } {
      lassign [split $line "\t"] name committed_setup committed_hold
      set port [get_ports -quiet $name]
      if { $port eq "" } {
        lappend parted "$name is no port of the netlist"
        continue
      }
      foreach {check committed_slack} [list slack_max $committed_setup slack_min $committed_hold] {
        set slack [get_property $port $check]
        incr compared
        if { $slack eq $committed_slack } {
          continue
        }
        if { [regexp {^-?[0-9.]+$} $slack] && [regexp {^-?[0-9.]+$} $committed_slack] } {
          set difference [expr { abs($slack - $committed_slack) }]
          set worst_difference [expr { max($worst_difference, $difference) }]
          if { $difference <= 0.01 } {
            continue
          }
        }
        lappend parted "$name $check: $slack ps, committed SDC $committed_slack ps"
      }
    }
    close $stream
    if { [llength $parted] > 0 } {
      fail ports "[llength $parted] of $compared port slacks differ from the committed SDC's by more than 0.01 ps"
      foreach text [lrange $parted 0 9] {
        say "  $text"
      }
    } else {
      pass ports [format "%d port slacks equal the committed SDC's, %.4f ps apart at most" $compared $worst_difference]
    }

    # Compare the worst slack with sign-off's figures of the same run
    set stream [open $signoff_report]
    set report_text [read $stream]
    close $stream
    set margin $::env(HANDOFF_SLACK_MARGIN)
    set row [list $level $mode $corner]
    foreach {name side} {setup max hold min} {
      set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
      if { ![regexp "\"${name}_slack_${mode}_${corner}_ns\":\\s*(-?\[0-9.eE+-\]+)" $report_text -> signoff_ns] } {
        fail $name "sign-off's report $signoff_report gives no ${name}_slack_${mode}_${corner}_ns"
        lappend row [format %.3f $slack] - -
        continue
      }
      set signoff_slack [expr { $signoff_ns * 1000.0 }]
      set difference [expr { round(($slack - $signoff_slack) * 1000.0) / 1000.0 }]
      lappend row [format %.3f $slack] [format %.3f $signoff_slack] [format %+.3f $difference]
      set text [format "%s %.3f ps against sign-off's %.3f ps (%+.3f ps), margin %.1f ps" \
        $name $slack $signoff_slack $difference $margin]
      if { $slack < 0 } {
        fail $name "$text; the hand-off SDC fails timing"
      } elseif { abs($difference) > $margin } {
        fail $name "$text; the two part"
      } else {
        pass $name $text
      }
    }
    say "TABLE\t[join $row \t]"
    report_checks -path_delay max -format full_clock_expanded -group_path_count 1 -fields {slew cap} -digits 3 \
      > $work/${level}_${mode}_$corner.paths
    report_checks -path_delay min -format full_clock_expanded -group_path_count 1 -fields {slew cap} -digits 3 \
      >> $work/${level}_${mode}_$corner.paths
  }

  default {
    fail options "HANDOFF_STEP is '$step', expected netlist, view, timing or resolved"
  }
}

finish
