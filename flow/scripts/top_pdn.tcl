# Top power grid

source $::env(TOP_BUMPS_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the die grid, with its pins on the bump straps
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Run rails along the rows of the strip and the channels
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Lay M7 straps over the whole die, VDD and VSS evenly apart
# Every tile's M6 straps meet a pair of them each 10.8 um across its width.
set m7_width 0.544
set m7_pitch 10.8
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr { $m7_pitch / 2 - $m7_width }] \
  -pitch $m7_pitch -offset 2.7 -extend_to_boundary

# Tie the rails of each net together on M3 beside each M7 strap
# The strap stands just east of the M7 strap's stacks, clear of their M3 pads,
# so that every rail's via onto it lies a few tens of nanometres from a stack.
set m3_width $::env(TOP_STRIP_M3_WIDTH)
set m3_offset $::env(TOP_STRIP_M3_OFFSET)
add_pdn_stripe -grid top -layer M3 -width $m3_width -spacing [expr { $m7_pitch / 2 - $m3_width }] \
  -pitch $m7_pitch -offset [expr { 2.7 + $m7_width / 2 + $m3_offset - $m3_width / 2 }]

# Lay M8 straps across the die, VDD and VSS alternating
# Wide M8 and M9 need 1 um of spacing, kept here with a margin.
set wide_width 1.6
set wide_spacing 1.1
add_pdn_stripe -grid top -layer M8 -width $wide_width -spacing $wide_spacing \
  -pitch [expr { 2 * ($wide_width + $wide_spacing) }] -offset 1.0 -extend_to_boundary

# Lay each rail's M9 straps under its own bump columns
# A bump column of each rail comes every two bump pitches, so the straps
# repeat at that pitch. Offsets place the straps' centres from the core's
# west edge. The generator drops a strap that stands closer than 2.4 um to
# another of its own net, so the straps under a pad keep that spacing.
set bump_strap_spacing 2.4
set column_pitch [expr { 2 * $::env(TOP_BUMP_PITCH) }]
lassign $::env(TOP_BUMP_ORIGIN) origin_x origin_y
set core_x [expr { double([$core xMin]) / $dbu }]
foreach net {VDD VSS} first_column [list $origin_x [expr { $origin_x + $::env(TOP_BUMP_PITCH) }]] {
  foreach offset [bump_strap_offsets $wide_width $bump_strap_spacing] {
    set strap_x [expr { $first_column + $offset - $core_x }]
    add_pdn_stripe -grid top -layer M9 -width $wide_width -pitch $column_pitch \
      -offset $strap_x -nets $net -extend_to_boundary
  }
}

# Connect the layers
# Cuts above M6 take the pitch that the deck's via spacing needs, wider than
# the generator's own arrays.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the M7 straps to every tile's M6 straps
set tile_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch -exact $tile_masters [$master getName]] < 0 } {
    lappend tile_masters [$master getName]
  }
}
set halo $::env(TOP_TILE_HALO)
define_pdn_grid -name tiles -macro -cells $tile_masters -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Write the bump list and feed points beside the results
write_bump_files [file join $::env(RESULTS_DIR) bumps] $wide_width $bump_strap_spacing
