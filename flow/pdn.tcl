source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
open_stage scan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The block's supply pins are its TopMetal1 straps, and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_vertical
add_pdn_ring -grid core -layers $ring_layers -widths {5.0 5.0} -spacings {2.0 2.0} -core_offsets {4.5 4.5}
add_pdn_stripe -grid core -layer $rail_layer -width 0.44 -followpins -extend_to_core_ring

# Metal5 straps run in the middle of a row, between the rails. A strap over a rail would block that rail's
# vias up to TopMetal1, and a wider one leaves too little space beside the rail vias. The first VDD strap crosses
# the array supply of the chip table, which is only 19 um tall at the south edge.
add_pdn_stripe -grid core -layer $strap_layer_horizontal -width 1.2 -pitch 30.24 -spacing 13.92 -offset 1.29 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer $strap_layer_vertical -width 4.0 -pitch 37.8 -spacing 14.9 -offset 8.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers [list $rail_layer $strap_layer_vertical]
add_pdn_connect -grid core -layers [list $strap_layer_horizontal $strap_layer_vertical]

# sram grids
# The macros' supply pins run upright on Metal4, so the Metal5 straps above them take vias down to every pin.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] && $master ni $sram_masters} {
    lappend sram_masters $master
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer_horizontal]

pdngen

save_stage pdn
