# Clock tree report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ODB_FILE) $::env(SDC_NAME)
if { [file exists $::env(RESULTS_DIR)/[file rootname $::env(ODB_FILE)].spef] } {
  read_spef $::env(RESULTS_DIR)/[file rootname $::env(ODB_FILE)].spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Report insertion and skew of every clock
set report [open $::env(REPORT_FILE) w]
foreach clock [all_clocks] {
  set latencies {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_register_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" && $arrival < 1e6 } {
      lappend latencies $arrival
    }
  }
  if { [llength $latencies] == 0 } {
    utl::error FLW 951 "No register of [get_name $clock] has an arrival."
  }
  set latencies [lsort -real $latencies]
  set sum 0.0
  foreach value $latencies {
    set sum [expr { $sum + $value }]
  }
  puts $report [format "%-6s registers %6d  insertion min %6.1f  mean %6.1f  max %6.1f ps  spread %5.1f ps" \
    [get_name $clock] [llength $latencies] [lindex $latencies 0] [expr { $sum / [llength $latencies] }] \
    [lindex $latencies end] [expr { [lindex $latencies end] - [lindex $latencies 0] }]]
}

close $report

# Report the gating check of each named root clock gate
foreach gate $::env(ROOT_GATES) {
  set enable [get_pins $gate/ENA]
  if { [llength $enable] == 0 } {
    utl::error FLW 952 "Clock gate $gate has no ENA pin."
  }
  foreach {check delay} {setup max hold min} {
    set report [open $::env(REPORT_FILE) a]
    puts $report "\nGating check of $gate, $check:"
    close $report
    report_checks -to $enable -path_delay $delay -format full_clock_expanded -digits 1 >> $::env(REPORT_FILE)
  }
}
puts "Wrote $::env(REPORT_FILE)"
