# Hand-off SDC with resolved port delays

# Read the options
set level $::env(HANDOFF_SDC_LEVEL)
set mode $::env(HANDOFF_SDC_MODE)
set corner $::env(HANDOFF_SDC_CORNER)
set committed $::env(HANDOFF_SDC_COMMITTED)
set netlist $::env(HANDOFF_SDC_NETLIST)
set spef $::env(HANDOFF_SDC_SPEF)
set libraries $::env(HANDOFF_SDC_LIBS)
set lefs $::env(HANDOFF_SDC_LEFS)
set out $::env(HANDOFF_SDC_OUT)
set slacks $::env(HANDOFF_SDC_SLACKS)
set manifest $::env(HANDOFF_SDC_MANIFEST)
set run $::env(HANDOFF_SDC_RUN)
set failures 0

proc fail { text } {
  incr ::failures
  puts "FAIL handoff-sdc: $text"
}

proc stop_on_failures {} {
  if { $::failures > 0 } {
    puts "HANDOFF SDC $::level $::mode $::corner FAILED: $::failures failures, nothing written"
    file delete -force $::out $::slacks
    exit 1
  }
}

# Split a command into its Tcl words
# Brackets, braces and quotes are kept inside the word, so a word such as
# [get_ports {rec_data[*]}] or {*}$outside stays whole.
proc command_words { text } {
  set words {}
  set word ""
  set depth 0
  set quoted 0
  set length [string length $text]
  for { set at 0 } { $at < $length } { incr at } {
    set char [string index $text $at]
    if { $char eq "\\" } {
      if { [string index $text [expr { $at + 1 }]] eq "\n" } {
        set char " "
        incr at
      } else {
        append word $char[string index $text [incr at]]
        continue
      }
    }
    if { $depth == 0 && !$quoted && [string is space $char] } {
      if { $word ne "" } {
        lappend words $word
        set word ""
      }
      continue
    }
    switch -- $char {
      "\[" - "\{" { incr depth }
      "\]" - "\}" { incr depth -1 }
      "\"" { if { $depth == 0 } { set quoted [expr { !$quoted }] } }
    }
    append word $char
  }
  if { $word ne "" } {
    lappend words $word
  }
  return $words
}

# Names of the ports, pins and instances that a word of the SDC gives
# Clocks are left out.
proc object_names { word } {
  set names {}
  foreach object [uplevel #0 [list subst $word]] {
    if { ![catch { get_full_name $object } name] } {
      lappend names $name
    }
  }
  return $names
}

# Check the inputs
foreach file [list $committed $netlist $spef $manifest {*}$libraries {*}$lefs] {
  if { ![file readable $file] } {
    fail "$file is missing"
  }
}
if { $run eq "" } {
  fail "the layout run is not named"
}
stop_on_failures

# Take the commits from the views' manifest and the working tree
# The netlist's row gives the commit that the layout was built at and the
# commit that gathered the views.
set layout_commit ""
set stream [open $manifest]
while { [gets $stream line] >= 0 } {
  set fields [split $line "\t"]
  if { [lindex $fields 0] eq [file tail $netlist] } {
    lassign [lmap field [lrange $fields 6 7] { regsub {^([0-9a-f]{7})[0-9a-f]{33}$} $field {\1} }] layout_commit views_commit
  }
}
close $stream
if { $layout_commit eq "" } {
  fail "$manifest has no row of [file tail $netlist]"
}
set commit [exec git rev-parse --short=7 HEAD]
set tree [expr { [exec git status --porcelain --untracked-files=no] eq "" ? "clean" : "dirty" }]
stop_on_failures

# Read the committed SDC as a list of items
# Each item is a comment, a blank line or a whole command, with its line number.
set stream [open $committed]
set source_lines [split [read -nonewline $stream] "\n"]
close $stream
set items {}
set pending ""
set number 0
foreach line $source_lines {
  incr number
  if { $pending eq "" } {
    set trimmed [string trim $line]
    if { $trimmed eq "" } {
      lappend items [list blank $number ""]
      continue
    }
    if { [string index $trimmed 0] eq "#" } {
      lappend items [list comment $number $line]
      continue
    }
    set first $number
    set pending $line
  } else {
    append pending "\n" $line
  }
  if { [info complete $pending] && ![regexp {\\$} $pending] } {
    lappend items [list command $first $pending]
    set pending ""
  }
}
if { $pending ne "" } {
  fail "$committed: the command at line $first never ends"
}
stop_on_failures

# Load the level at this corner as sign-off does
# Sign-off times in OpenROAD, where at_mean_arrival leaves the tiles' clock
# pins out of the mean arrival. Plain OpenSTA counts them in, which moves the
# top's mean and so its reference register.
puts "handoff-sdc: $level, $mode mode, $corner corner, from $committed"
foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
if { [catch { link_design $level } message] } {
  fail "$level could not be linked from $netlist: $message"
  stop_on_failures
}

# Read the parasitics and check that every loaded driver has them
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded 0
foreach line [split $annotation "\n"] {
  if { [regexp {^\s+(\S+)$} $line -> name] } {
    set pin [get_pins -quiet $name]
    if { $pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] > 0 } {
      incr loaded
      if { $loaded <= 10 } {
        fail "$name drives a load and has no parasitics in $spef"
      }
    }
  }
}
if { $loaded > 0 } {
  fail "$loaded loaded drivers have no parasitics"
}
stop_on_failures
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
puts "handoff-sdc: parasitics read, [expr { [info exists unannotated] ? $unannotated : 0 }] drivers without them, none of them loaded"
set ::clock_tree_built 1

# Check the reasons of the exceptions
# An exception needs a written reason in the comment lines right above it or
# after it on its line. A reason has five words or more, so a heading such as
# "Asynchronous reset" is none.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
  set_case_analysis set_disable_timing set_sense set_clock_sense set_logic_zero set_logic_one set_logic_dc}
set exception_pattern "(^|\[\\s\\\[\{;\])([join $exception_commands |])(\\s|\$)"
set above {}
foreach item $items {
  lassign $item kind line text
  switch $kind {
    blank { set above {} }
    comment { lappend above [string trim [string range [string trim $text] 1 end]] }
    command {
      if { [regexp $exception_pattern $text -> - exception] } {
        set reasons [lmap comment $above { expr { [regexp -all {\S+} $comment] >= 5 ? $comment : [continue] } }]
        if { [llength $reasons] == 0 && ![regexp {;\s*#\s*\S+(\s+\S+){4}} $text] } {
          fail "$committed:$line: $exception has no written reason in a comment above it"
        }
      }
      set above {}
    }
  }
}
stop_on_failures

# Run the committed SDC one command at a time
# The port budgets are recorded as each command runs: the variable
# that holds each clock's arrival, and each delay command's value and ports.
set arrival_variables {}
set covered {}
set exempt {}
set plan {}
foreach item $items {
  lassign $item kind line text
  if { $kind ne "command" } {
    lappend plan [list $kind $text]
    continue
  }
  set words [command_words $text]
  set name [lindex $words 0]

  # Keep sign-off's sdc.tcl and its arrivals out of the hand-off file
  if { $name eq "source" && [file tail [lindex $words end]] eq "sdc.tcl" } {
    uplevel #0 $text
    lappend plan [list arrival $text]
    continue
  }
  if { $name eq "set" && [regexp {^\[at_mean_arrival\s+(\S+)\]$} [lindex $words 2] -> clock] } {
    uplevel #0 $text
    dict set arrival_variables [lindex $words 1] $clock
    lappend plan [list arrival $text]
    continue
  }

  if { [catch { uplevel #0 $text } message] } {
    fail "$committed:$line: $message"
    continue
  }

  # Record which ports each delay covers, and which ports an exception bounds instead
  if { $name in {set_input_delay set_output_delay} } {
    set side [expr { [lsearch -exact $words -max] >= 0 ? "max" : ([lsearch -exact $words -min] >= 0 ? "min" : "both") }]
    set direction [expr { $name eq "set_input_delay" ? "input" : "output" }]
    foreach port [object_names [lindex $words end]] {
      foreach check [expr { $side eq "both" ? {max min} : $side }] {
        dict set covered $direction,$check,$port 1
      }
    }
  }
  if { $name in {set_max_delay set_false_path set_case_analysis} } {
    foreach option {-from -to} {
      set at [lsearch -exact $words $option]
      if { $at >= 0 } {
        foreach object [object_names [lindex $words $at+1]] {
          dict set exempt $object 1
        }
      }
    }
    if { $name eq "set_case_analysis" } {
      foreach object [object_names [lindex $words end]] {
        dict set exempt $object 1
      }
    }
  }

  # Plan each delay that counts from an arrival of at_mean_arrival
  set arrival_words {}
  foreach at [lsearch -all -regexp $words {^\{\*\}\$\w+$}] {
    if { [dict exists $arrival_variables [string range [lindex $words $at] 4 end]] } {
      lappend arrival_words $at
    }
  }
  if { [llength $arrival_words] == 0 } {
    lappend plan [list command $text]
    continue
  }
  set variable [string range [lindex $words [lindex $arrival_words 0]] 4 end]
  if { $name ni {set_input_delay set_output_delay} || [llength $arrival_words] > 1 } {
    fail "$committed:$line: {*}\$$variable is used outside a port delay of at_mean_arrival's clock"
    continue
  }
  foreach option {-clock -clock_fall -reference_pin -network_latency_included -source_latency_included} {
    if { [lsearch -exact $words $option] >= 0 } {
      fail "$committed:$line: $option beside at_mean_arrival's options can't be resolved"
    }
  }
  set has_max [expr { [lsearch -exact $words -max] >= 0 }]
  set has_min [expr { [lsearch -exact $words -min] >= 0 }]
  if { $has_max == $has_min } {
    fail "$committed:$line: give -max and -min in commands of their own, because their arrivals differ"
    continue
  }
  set values [lsearch -all -regexp [lrange $words 1 end-1] {^(-?[0-9.]+|\$\w+|\[expr .*)$}]
  if { [llength $values] != 1 } {
    fail "$committed:$line: no single delay value found"
    continue
  }
  set value_at [expr { [lindex $values 0] + 1 }]
  set value [uplevel #0 [list subst [lindex $words $value_at]]]
  if { ![string is double -strict $value] } {
    fail "$committed:$line: the delay '[lindex $words $value_at]' is not a number"
    continue
  }
  lappend plan [list delay $words [lindex $arrival_words 0] $value_at $value [expr { $has_max ? "max" : "min" }] \
    [dict get $arrival_variables $variable] $variable]
}
stop_on_failures

# Propagate the clocks, as sign-off does after the SDC
set_propagated_clock [all_clocks]

# Find each clock's arrival at the reference pin that at_mean_arrival chose
set arrivals {}
dict for {variable clock} $arrival_variables {
  set options [set ::$variable]
  if { [llength $options] != 4 || [lindex $options 0] ne "-clock" || [lindex $options 2] ne "-reference_pin" } {
    fail "at_mean_arrival gave '$options' for $clock, not a clock and a reference pin, so the tree is not built"
    continue
  }
  set pin [lindex $options 3]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] } {
    fail "the reference pin [get_full_name $pin] of $clock has no arrival"
    continue
  }
  dict set arrivals $variable [list $clock [get_full_name $pin] $late $early]
  puts [format "handoff-sdc: %s arrives at %s, late %.3f ps, early %.3f ps" $clock [get_full_name $pin] $late $early]
}
stop_on_failures

# Check that every port has a delay
# A clock's own port needs none, and a port that an exception or case
# analysis names is bounded there instead.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set open 0
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
  foreach port $ports {
    set port_name [get_full_name $port]
    if { [dict exists $clock_ports $port_name] || [dict exists $exempt $port_name] } {
      continue
    }
    foreach check {max min} {
      if { ![dict exists $covered $direction,$check,$port_name] } {
        incr open
        if { $open <= 10 } {
          fail "$direction $port_name has no -$check delay in $committed"
        }
      }
    }
  }
}
if { $open > 10 } {
  fail "[expr { $open - 10 }] more port delays are missing"
}
stop_on_failures

# Write the port slacks of the committed SDC, which the read-back compares
set stream [open $slacks w]
puts $stream "port\tsetup_ps\thold_ps"
foreach port [concat [all_inputs] [all_outputs]] {
  puts $stream "[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $stream
puts [format "handoff-sdc: committed SDC as read, worst setup %.3f ps, worst hold %.3f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Compose the hand-off SDC
set title [string trim [string range [string trim [lindex $source_lines 0]] 1 end]]
set text [list "# $title, $corner corner"]
set line "#"
foreach word [list Generated by scripts/handoff_sdc.tcl from $committed, so change that file and generate again. \
  Its port delays were resolved on the routed $level of run $run (layout of commit $layout_commit, views \
  gathered at commit $views_commit) with its $corner parasitics, by the generator at commit $commit \
  (working tree $tree). The file sources nothing, and every port delay is a number.] {
  if { [string length "$line $word"] > 92 && $line ne "#" } {
    lappend text $line
    set line "#"
  }
  append line " $word"
}
lappend text $line
set resolved 0
set noted 0
set comments {}
foreach step [lrange $plan 1 end] {
  set kind [lindex $step 0]
  switch $kind {
    blank {
      lappend text {*}$comments ""
      set comments {}
    }
    comment {
      lappend comments [lindex $step 1]
    }
    arrival {
      set comments {}
      if { !$noted } {
        set noted 1
        lappend text "# Port delays from the mean clock arrival"
        lappend text "# Each input delay below is the budget plus the clock's arrival at a register"
        lappend text "# at the mean of the routed tree, and each output delay the budget less that"
        lappend text "# arrival, the late one for -max and the early one for -min, at this corner."
        dict for {variable arrival} $arrivals {
          lassign $arrival clock pin late early
          lappend text [format "#   %-5s late %8.3f ps, early %8.3f ps, at %s" $clock $late $early $pin]
        }
      }
    }
    command {
      lappend text {*}$comments [lindex $step 1]
      set comments {}
    }
    delay {
      lassign $step - words arrival_at value_at value side clock variable
      lassign [dict get $arrivals $variable] - - late early
      set arrival [expr { $side eq "max" ? $late : $early }]
      set number [expr { [lindex $words 0] eq "set_input_delay" ? $value + $arrival : $value - $arrival }]
      set words [lreplace $words $value_at $value_at [format %.3f $number]]
      set words [lreplace $words $arrival_at $arrival_at -clock $clock]
      lappend text {*}$comments [join $words " "]
      set comments {}
      incr resolved
    }
  }
}
lappend text {*}$comments

# Propagate the clocks after they are created
# The port delays count from the routed tree, so the file holds only with
# propagated clocks.
set last_clock [lindex [lsearch -all -regexp $text {^create_clock\M}] end]
if { $last_clock eq "" } {
  fail "$committed creates no clock"
} else {
  set propagation [list "" "# Propagate the clocks, because the port delays count from the routed tree" \
    "set_propagated_clock \[all_clocks\]"]
  if { [lindex $text $last_clock+1] ne "" } {
    lappend propagation ""
  }
  set text [linsert $text [expr { $last_clock + 1 }] {*}$propagation]
}

# Drop the variables that only the resolved delays read
set used [join [lmap line $text { expr { [string index [string trim $line] 0] eq "#" ? [continue] : $line } }] "\n"]
set kept {}
foreach line $text {
  if { [regexp {^set (\w+) \S+$} $line -> variable]
       && [regexp -all "\\\$\\\{?$variable\\M" $used] == 0 } {
    continue
  }
  lappend kept $line
}
set text $kept

# Check that no arrival is left unresolved
set number 0
foreach line $text {
  incr number
  if { [string index [string trim $line] 0] eq "#" } {
    continue
  }
  foreach left {at_mean_arrival mean_clock_arrival -reference_pin sdc.tcl "source "} {
    if { [string first $left $line] >= 0 } {
      fail "line $number of the hand-off SDC still holds '$left', so a port delay is unresolved: $line"
    }
  }
  dict for {variable clock} $arrival_variables {
    if { [regexp "\\\$\\\{?$variable\\M" $line] } {
      fail "line $number of the hand-off SDC still reads \$$variable, at_mean_arrival's options for $clock: $line"
    }
  }
}
stop_on_failures

# Write the file
set stream [open $out w]
puts $stream [join $text "\n"]
close $stream
puts "handoff-sdc: $resolved port delays resolved, written to $out"
puts "HANDOFF SDC $level $mode $corner PASSED"
exit 0
