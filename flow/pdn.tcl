# power grid

source $::env(FLOW_DIR)/setup.tcl
load_stage floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 form the block's mesh and carry its supply pins on M9. M6 and
# M8 both run east-west, so sparse M7 straps under the M9 straps join them.
# The via cut pitches keep V6 and V8 arrays at the spacing that the kit's
# deck wants.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# A build on an outline of its own derives its upper strap offsets from
# the core's size, as half of what the strap pairs leave of each side, so
# that the straps reach both edges. The offset places the first strap's
# centre, which puts the mesh 0.8 um west and south of the middle. The
# releases keep the offsets they were built with. M7 sits under the middle
# of M9.
set core [[ord::get_db_block] getCoreArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
proc strap_offset {length} {
  set pairs [expr {int(($length - 4.2) / 21.6) + 1}]
  return [expr {round(($length - ($pairs - 1) * 21.6 - 4.2) / 2 * 100) / 100.0}]
}
if {$::grade(strap_offsets) eq "derived"} {
  set offset_x [strap_offset [expr {[$core dx] / double($units)}]]
  set offset_y [strap_offset [expr {[$core dy] / double($units)}]]
} else {
  lassign $::grade(strap_offsets) offset_x offset_y
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 21.6 -offset [expr {$offset_x + 0.528}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset $offset_y
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset $offset_x
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# The core's M5 straps cross every macro and land on its M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.4 0.5 0.4 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
