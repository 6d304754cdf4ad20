# layout settings of the wide-word derivative (release 1.5)

# release 1.1's core in sites and rows (159.84 x 255.69 um), array and pins
set ::grade(core) {2960 947}
set ::grade(array) {columns 3 per_column 2 row 148}
# six 256x128 frame-buffer banks, two to a column
set ::grade(fb_macro) fakeram_256x128
set ::grade(north_start) 20
set ::grade(pin_order) ""
set ::grade(strap_offsets) {2.0 2.0}
set ::grade(pins) handoff/slot_pins.lef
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
# uncertainty between clk_cfg and clk_core in the repairs, setup and hold,
# ps: the constraints' 30 and 8 plus the top's 20 ps between the two clock
# pins (setup.tcl)
set ::grade(cross_uncertainty) {50 28}
# spare-cell clusters (spares.tcl), fixed ahead of global placement
set ::grade(spares_stage) 1
