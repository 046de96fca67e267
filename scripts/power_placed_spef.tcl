# Estimated parasitics of a placed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ODB_FILE) [file rootname $::env(ODB_FILE)].sdc

# Estimate the wires from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)

# Keep one file
# The flow loads a slow and a fast corner, whose wire values are the same, and the
# estimate then writes one file for each.
set spef $::env(SPEF_FILE)
set written [glob -nocomplain [file rootname $spef]_*.spef]
if { ![file exists $spef] && [llength $written] > 0 } {
  file rename -force [lindex $written 0] $spef
  file delete {*}[lrange $written 1 end]
}
puts "Wrote $::env(SPEF_FILE), estimated from $::env(ODB_FILE)"
