# Power of one activity run

# Read the options
# POWER_SPEF holds INSTANCE=FILE pairs, with an empty INSTANCE for the linked design itself.
set run $::env(POWER_RUN)
set out_dir $::env(POWER_OUT)
set design $::env(POWER_DESIGN)
set option(POWER_SPEF) [string trim $::env(POWER_SPEF)]
foreach name {POWER_LIBS POWER_NETLISTS POWER_SDC POWER_SAIF POWER_SCOPE} {
  set value [string trim $::env($name)]
  if { $value eq "" } {
    puts "FAIL power $run: $name is empty"
    exit 1
  }
  set option($name) $value
}
foreach path [concat $option(POWER_LIBS) $option(POWER_NETLISTS) $option(POWER_SDC) $option(POWER_SAIF)] {
  if { ![file readable $path] } {
    puts "FAIL power $run: missing input $path"
    exit 1
  }
}
file mkdir $out_dir

# Read the typical corner and the netlists
foreach lib $option(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $option(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $design
foreach sdc $option(POWER_SDC) {
  read_sdc $sdc
}

# Read the parasitics of each level
if { $option(POWER_SPEF) eq "" } {
  puts "power $run: no parasitics, so only the pins load the cells"
}
foreach pair $option(POWER_SPEF) {
  set separator [string first = $pair]
  set instance [string range $pair 0 [expr {$separator - 1}]]
  set spef [string range $pair [expr {$separator + 1}] end]
  if { ![file readable $spef] } {
    puts "FAIL power $run: missing parasitics $spef"
    exit 1
  }
  if { $instance eq "" } {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

report_parasitic_annotation

# Read the run's activity
read_saif -scope $option(POWER_SCOPE) $option(POWER_SAIF)

# Report the power, each cell's and the unannotated pins
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
puts "power $run: [llength $leaves] cells of $design, activity from $option(POWER_SAIF) under $option(POWER_SCOPE)"
report_power -digits 4 > $out_dir/$run.power.rpt
report_power -digits 4
report_power -instances $leaves -digits 6 -format json > $out_dir/$run.instances.json
report_activity_annotation -report_unannotated > $out_dir/$run.annotation.rpt
puts "power $run: reports written to $out_dir"
