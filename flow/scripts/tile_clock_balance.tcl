# Delay the tiles' clocks to the latest tile's

# The tree balances the top's registers and each tile's clock pin, with the
# insertion delay that the tile's views give, but it may reach one tile far
# earlier than another. In run top-43 it reached u_tile3's pin 118 ps before
# u_tile4's at the slow corner. All eight tiles hold the same registers behind
# the same tree, so their registers then stood 110 ps apart, and the mean
# arrival over both levels' registers, from which flat timing counts the port
# budgets, lay 24.5 ps before the top's own at the fast corner. The top's
# inputs then missed hold in flat timing by up to 13.4 ps, while the top alone
# passed.
#
# Each tile's clock pin whose late arrival at the slow corner lies more than
# TOP_TILE_CLOCK_SPREAD ps before the latest tile's gets buffers of the tree's
# smallest cell ahead of it, one at a time, until it lies within that spread;
# the last buffer may carry it a little past the latest tile's. The buffers
# are kept from the repairs that follow.
set spread $::env(TOP_TILE_CLOCK_SPREAD)
set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
set corner slow
if { [lsearch -exact [lmap scene [sta::scenes] { $scene name }] $corner] < 0 } {
  utl::error FLW 971 "No $corner corner to balance the tiles' clocks at."
}

# The late arrival of a rising clock edge at a pin, in ps
proc tile_clock_late { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    utl::error FLW 972 "No rising clock arrival at [get_full_name $pin]: $text"
  }
  return $late
}

set tile_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "rfe_tile" } {
    lappend tile_pins [get_pins "[$inst getName]/clk"]
  }
}
if { [llength $tile_pins] != 8 } {
  utl::error FLW 973 "Found [llength $tile_pins] tile clock pins, not 8."
}

estimate_parasitics -placement
set latest 0
foreach pin $tile_pins {
  set latest [expr { max($latest, [tile_clock_late $pin $corner]) }]
}
set added 0
foreach pin $tile_pins {
  set tile [get_name [$pin instance]]
  set before [tile_clock_late $pin $corner]
  set arrival $before
  set stage 0
  while { $latest - $arrival > $spread } {
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
      -buffer_name ${tile}_clock_delay_$stage -net_name ${tile}_clock_delay_$stage]
    estimate_parasitics -placement
    set_dont_touch $buffer
    set arrival [tile_clock_late $pin $corner]
    incr stage
    incr added
  }
  puts [format "Tile %s: clock pin at %.1f ps, %d buffers, now %.1f ps; latest tile at %.1f ps (slow corner)" \
    $tile $before $stage $arrival $latest]
}
puts "Buffers added ahead of the tiles' clock pins: $added"
