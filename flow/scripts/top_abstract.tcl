# Top abstract views for chip integration

set corner $::env(VIEW_CORNER)
set stem [file rootname $::env(ODB_FILE)]
set library_key [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]

# Load the top with the one corner of this view, the tiles' view included
# A session with several corners gives every view the slow corner's
# clock-to-output, so each view is written in a session of its own.
foreach library $::env($library_key) {
  read_liberty $library
}
read_liberty $::env(TILE_ABSTRACT)/rfe_tile_$corner.lib
read_db $::env(RESULTS_DIR)/$::env(ODB_FILE)

# Read the constraints without the input driver
# The model would count the driver's delay into every arc, and the chip drives
# the top's inputs with its own cells. The views read a copy of the
# constraints without their set_driving_cell lines.
file mkdir $::env(VIEW_DIR)
set source [open $::env(VIEW_SDC)]
set kept {}
set dropped 0
foreach line [split [read $source] "\n"] {
  if { [string match "set_driving_cell *" [string trim $line]] } {
    incr dropped
    continue
  }
  lappend kept $line
}
close $source
if { $dropped == 0 } {
  utl::error FLW 963 "The constraints have no set_driving_cell line to leave out."
}
set view_sdc [file join $::env(VIEW_DIR) view_$corner.sdc]
set copy [open $view_sdc w]
puts $copy [join $kept "\n"]
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
file delete $view_sdc

# Read the routed wires
source $::env(PLATFORM_DIR)/setRC.tcl
if { [file exists $::env(RESULTS_DIR)/$stem.spef] } {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  utl::error FLW 962 "No parasitics of $stem for the top's views."
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing view under a library name of its own
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/${name}_$corner.lib
puts "Wrote the $corner view of $name from $stem"

# Write the abstract with the slow view
# Pins stay as placed; the supply pins are the M9 straps under the bumps.
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
  puts "Wrote the abstract of $name from $stem"
}
