# layout settings of the 1.0625 GHz grade (releases 1.0 and 1.1)

# core in sites and rows (159.84 x 255.69 um)
set ::grade(core) {2960 947}
# frame-buffer array: three columns of four banks, 148 rows above the
# core's south edge
set ::grade(array) {columns 3 per_column 4 row 148}
# start of the north pin region, um from the die's west edge
set ::grade(north_start) 20
# pin order of an earlier release kept on an outline of its own; none
set ::grade(pin_order) ""
# M7 to M9 strap offsets from the core's south-west corner, um, as the
# releases were built
set ::grade(strap_offsets) {2.0 2.0}
# The slot's pins, which the pin placer chose for the first layout and the
# ECO of release 1.1 kept. A new layout copies them so that it fits the slot.
set ::grade(pins) handoff/slot_pins.lef
# target density of global placement
set ::grade(density) 0.62
# largest frame-buffer lead, ps
set ::grade(lead_max) 60
# units whose registers may form late sink groups (cts.tcl); none at
# 1.0625 GHz, where placed timing needed none
set ::grade(late_units) {}
set ::grade(late_need) 25
set ::grade(late_max) 50
# setup margins of the repairs after the tree, on global routes and on the
# routed database, ps
set ::grade(cts_setup_margin) 10
set ::grade(route_setup_margin) 5
set ::grade(eco_setup_margin) 2
# layers that the abstract obstructs over the whole block but the pins;
# none: the obstructions follow the routed metal and the cells
set ::grade(abstract_whole) {}
