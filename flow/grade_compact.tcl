# layout settings of the compact derivative (release 1.3)

# core in sites and rows (168.804 x 211.140 um, 1.25:1), sized for 60%
# utilization at release 1.1's routed cell and macro area
set ::grade(core) {3126 782}
# frame-buffer array: three columns of four banks against the core's north
# edge, which leaves 41 um below it for the FIFO and the capture pins
set ::grade(array) {columns 3 per_column 4 row top}
# north pins start east of the array
set ::grade(north_start) array
# release 1.1's pin sides and order, on places that the pin placer picks
set ::grade(pins) ""
set ::grade(pin_order) handoff/slot_pins.lef
# scan_mode buffered in four groups of output gates (scan_stitch.tcl): as
# one net it read 0.348 ns of slew at sign-off (limit 0.32) in run c2
set ::grade(scan_mode_groups) 4
# upper strap offsets derived from the core's size (pdn.tcl)
set ::grade(strap_offsets) derived
# target density of global placement
set ::grade(density) 0.62
# largest frame-buffer lead, ps
set ::grade(lead_max) 60
# late sink groups (cts.tcl): none unless placed timing needs them
set ::grade(late_units) {}
set ::grade(late_need) 25
set ::grade(late_max) 50
# setup margins of the repairs after the tree, on global routes and on the
# routed database, ps
set ::grade(cts_setup_margin) 10
set ::grade(route_setup_margin) 5
set ::grade(eco_setup_margin) 2
# the abstract obstructs M1 to M7 and the implants over the whole block
set ::grade(abstract_whole) {M1 M2 M3 M4 M5 M6 M7 LVTN LVTP SLVTN SLVTP}
