# Top clock tree preparation

# Give the top's clock gates a stronger drive
# The clock gates come from the RTL as ICGx1, and repair may not size them. In
# run top-28 one gate of the record links drove its branch's first buffer over
# a 10 fF net with a 158 ps edge: its 137 registers, all on port paths, stood
# 70 ps after the others' mean arrival, over the 5% of the period that port
# registers may stray. Each gate that clocks TOP_STRONG_GATE_SINKS registers
# or more, whose branch spreads the furthest, takes the ICGx3 of its own
# threshold, whose function and pins are the same, and the tree is built over
# the stronger gates. The many small gates keep their size and power.
set block [ord::get_db_block]
set db [ord::get_db]
set resized 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^ICGx1_(ASAP7_75t_[A-Z]+)$} $name -> suffix] } {
    set sinks 0
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated != "NULL" } {
      set sinks [expr { [llength [$gated getITerms]] - 1 }]
    }
    if { $sinks < $::env(TOP_STRONG_GATE_SINKS) } {
      continue
    }
    set master [$db findMaster ICGx3_$suffix]
    if { $master == "NULL" } {
      utl::error FLW 961 "No ICGx3 of [$inst getName]'s threshold ($suffix)."
    }
    $inst swapMaster $master
    incr resized
  }
}
puts "Clock gates of $::env(TOP_STRONG_GATE_SINKS) registers or more given the ICGx3 drive: $resized."
detailed_placement

# Pad only the ends that miss hold
# The tree's and global routing's repairs otherwise pad ends that already meet
# the margin, and the routed repair pads the rest again: about 5,000 of the
# top's 17,456 hold buffers gave more slack than even the routed repair asks
# for (run top-48, runs/top_buffers.rst).
source $::env(HOLD_REPAIR_TCL)
