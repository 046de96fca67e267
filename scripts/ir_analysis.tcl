# Static drop of one level at peak-load power

# Read the options
# IR_LEVEL is tile or top. A tile is fed at its own supply pins; the top at the bumps,
# with each tile copy drawing its peak-run power.
set level $::env(IR_LEVEL)
set name $::env(IR_NAME)
set out_dir $::env(IR_OUT)
set voltage $::env(IR_VOLTAGE)
foreach input [concat $::env(IR_ODB) $::env(IR_LIBS) $::env(IR_SDC) $::env(IR_SAIF) $::env(IR_SPEF)] {
  if { ![file readable $input] } {
    puts "FAIL ir $name: missing input $input"
    exit 1
  }
}
file mkdir $out_dir

# Read the layout, the typical corner and the peak run
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_ODB)
foreach sdc $::env(IR_SDC) {
  read_sdc $sdc
}
if { $::env(IR_SPEF) ne "" } {
  read_spef $::env(IR_SPEF)
} else {
  puts "ir $name: no parasitics, so wires load the cells by estimate only"
}
read_saif -scope $::env(IR_SCOPE) $::env(IR_SAIF)
report_power -digits 4

# Give the layers above M7 their resistance
# The platform gives M8 and M9 none, which stops the analysis (PSM-0021).
foreach {layer resistance} $::env(IR_LAYER_RC) {
  set_layer_rc -layer $layer -resistance $resistance
}

# Take each tile copy's power from the peak run
set block [ord::get_db_block]
if { $level eq "top" } {
  set stream [open $::env(IR_TILE_POWER)]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^(u_tile\d+)\s+(\S+)$} $line -> instance power] } {
      if { [$block findInst $instance] eq "NULL" } {
        puts "FAIL ir $name: no instance $instance in $::env(IR_ODB)"
        exit 1
      }
      set_pdnsim_inst_power -inst $instance -power $power
      puts "ir $name: $instance draws [format %.3f [expr { $power * 1e3 }]] mW"
    }
  }
  close $stream
}

# Write the sources of a tile: its pins on their highest layer
# Points along each pin shape, at most one micron apart, each a square of the shape's width.
proc pin_sources { block net volts path } {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  set top_level -1
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getName] ne $net } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set routing [[$box getTechLayer] getRoutingLevel]
        lappend boxes [list $routing [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set top_level [expr { max($top_level, $routing) }]
      }
    }
  }
  set stream [open $path w]
  set count 0
  foreach box $boxes {
    lassign $box routing x0 y0 x1 y1
    if { $routing != $top_level } {
      continue
    }
    set width [expr { min($x1 - $x0, $y1 - $y0) }]
    set length [expr { max($x1 - $x0, $y1 - $y0) }]
    set steps [expr { max(1, int(ceil(double($length) / $dbu))) }]
    for { set i 0 } { $i < $steps } { incr i } {
      set along [expr { ($i + 0.5) * $length / $steps }]
      if { $x1 - $x0 >= $y1 - $y0 } {
        set x [expr { $x0 + $along }]
        set y [expr { ($y0 + $y1) / 2.0 }]
      } else {
        set x [expr { ($x0 + $x1) / 2.0 }]
        set y [expr { $y0 + $along }]
      }
      puts $stream [format "%.4f,%.4f,%.4f,%.4f" [expr { $x / $dbu }] [expr { $y / $dbu }] \
        [expr { double($width) / $dbu }] $volts]
      incr count
    }
  }
  close $stream
  return $count
}

# Analyze each rail
foreach {net volts} [list VDD $voltage VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  if { $level eq "top" } {
    set sources $::env(IR_VSRC_$net)
  } else {
    set sources $out_dir/$name.$net.vsrc
    set count [pin_sources $block $net $volts $sources]
    if { $count == 0 } {
      puts "FAIL ir $name: no pin of $net to feed it"
      exit 1
    }
    puts "ir $name: $count feed points on the pins of $net"
  }
  analyze_power_grid -net $net -vsrc $sources -voltage_file $out_dir/$name.$net.csv
}
puts "ir $name: voltages written to $out_dir"
