# layout settings of the 1.2 GHz grade (release 1.2)

# release 1.1's core in sites and rows (159.84 x 255.69 um) and array
set ::grade(core) {2960 947}
set ::grade(array) {columns 3 per_column 4 row 148}
set ::grade(north_start) 20
set ::grade(pin_order) ""
set ::grade(strap_offsets) {2.0 2.0}
# release 1.1's pins, copied so that either grade fits the same slot
set ::grade(pins) handoff/slot_pins.lef
# target density of global placement
set ::grade(density) 0.62
# largest frame-buffer lead, ps
set ::grade(lead_max) 60
# units whose registers may form late sink groups (cts.tcl): the stages of
# the phase loop and of the equalizer's tap update return, and the
# feed-forward pipelines of the resampler's Farrow filter, the SOF
# correlator, the header decoder and the frequency estimator. A register
# joins a group where its placed slack in is under late_need ps and its
# paths out have room; it gets half the difference, at most late_max ps,
# which keeps the tree under the 350 ps insertion limit.
set ::grade(late_units) {u_carrier.u_phase_loop u_carrier.u_eq u_resamp u_sof_corr u_pls_dec
  u_carrier.u_freq_est}
set ::grade(late_need) 0
set ::grade(late_max) 50
# setup margins of the repairs after the tree, on global routes and on the
# routed database, ps
set ::grade(cts_setup_margin) 10
set ::grade(route_setup_margin) 5
set ::grade(eco_setup_margin) 2
# The abstract obstructs M1 to M7 and the threshold implants over the whole
# block but the pins, so that later edits inside leave it unchanged; M8
# and M9 keep the supply straps' obstructions, since the top may cross the
# block there.
set ::grade(abstract_whole) {M1 M2 M3 M4 M5 M6 M7 LVTN LVTP SLVTN SLVTP}
