# outline, macros, pins and taps

source $::env(FLOW_DIR)/setup.tcl
load_stage netlist

# outline
# The core is 2960 sites by 947 rows (159.84 x 255.69 um), long edges west
# and east, with a margin of 1.08 um to the die edge for the pins.
set margin 1.08
set core_width [expr {2960 * 0.054}]
set core_height [expr {947 * 0.27}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

proc bank_of {inst} {
  if {![regexp {(\d+)\D*$} [$inst getName] -> bank]} {
    error "no bank number in [$inst getName]"
  }
  return $bank
}

# frame-buffer array
# Banks 0-3 form column A, 4-7 column B and 8-11 column C, south to north.
# A is mirrored so its pins face east into the 15 um channel, B faces west
# into the same channel, and C stands back to back with B facing east.
set bank_width 16.72
set bank_height 42.0
set channel 15.0
set array_bottom [expr {$core_bottom + 148 * 0.27}]
set column_x [list $core_left \
  [expr {$core_left + $bank_width + $channel}] \
  [expr {$core_left + 2 * $bank_width + $channel}]]
set column_orient {MY R0 MY}

# A bank's lowest pin (rd_out[0]) lies 0.048 um above its edge, and a wire
# to it breaks M4 spacing to an abutting bank below. Banks stand two rows
# apart, which the tap halo keeps free of rows.
set bank_gap 0.54
set banks [instances_of fakeram_256x64]
if {[llength $banks] != 12} { error "expected 12 frame-buffer macros, found [llength $banks]" }
foreach inst $banks {
  set bank [bank_of $inst]
  set column [expr {$bank / 4}]
  set y [expr {$array_bottom + ($bank % 4) * ($bank_height + $bank_gap)}]
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] \
    -orientation [lindex $column_orient $column]
}

# capture FIFO
# South-west corner, pins facing west to the ingress registers and the
# capture pins, with 15 um of rows to its west so those rows get taps.
set fifo [instances_of fakeregfile_64x64]
place_macro -macro_name [[lindex $fifo 0] getName] \
  -location [list [expr {$core_left + 280 * 0.054}] $core_bottom] -orientation R0

# context RAM
# North-east corner, pins facing west to the equalizer and phase loop.
set context [instances_of fakeram7_128x64]
place_macro -macro_name [[lindex $context 0] getName] \
  -location [list [expr {$core_right - 16.72}] [expr {$core_top - 21.6}]] -orientation R0

# symbol RAMs
# South-east, both facing west, 15 um apart like the frame-buffer channel.
# The tap halo and the site grid take about 0.9 um off the gap, so 15 um
# leaves rows of 14.09 um where 14 um left only 13.12 um.
set symbol [lsort -command {apply {{a b} {expr {[bank_of $a] - [bank_of $b]}}}} \
  [instances_of fakeram7_256x32]]
foreach inst $symbol x [list [expr {$core_right - 31.72}] [expr {$core_right - 8.36}]] {
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.432 -halo_width_y 0.54

# pins
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}

# clk_core enters on M6 at mid-height of the west edge, beside the array.
place_pin -pin_name clk_core -layer M6 -location [list 0 [expr {$die_height / 2}]] \
  -force_to_die_boundary

# Capture pins stay below the array, and south pins clear of the FIFO and
# the symbol RAMs.
set middle [expr {$die_height / 2}]
set_io_pin_constraint -region left:2-39 -pin_names [ports_like {cap_* clk_cap rst_cap_n}]
set_io_pin_constraint -region top:20-[expr {round($die_width - 20)}] \
  -pin_names [ports_like {cfg_* clk_cfg rst_cfg_n}]
set_io_pin_constraint -region right:[expr {round($middle - 50)}]-[expr {round($middle + 50)}] \
  -pin_names [ports_like {res_*}]
set_io_pin_constraint -region bottom:30-[expr {round($die_width - 36)}] \
  -pin_names [ports_like {rst_core_n scan_*}]

# A grade that takes an earlier release's pins copies each shape from that
# release's abstract, so that either fits the same slot.
if {$::grade(pins) eq ""} {
  place_pins -hor_layers M4 -ver_layers M5
} else {
  source $::env(FLOW_DIR)/abstract_pins.tcl
  set abstract [abstract_pins $::grade(pins)]
  if {abs([lindex [dict get $abstract size] 0] - $die_width) > 0.001
      || abs([lindex [dict get $abstract size] 1] - $die_height) > 0.001} {
    error "die $die_width x $die_height differs from [dict get $abstract size] in $::grade(pins)"
  }
  # The shapes go into the database as they stand, because the pin
  # commands snap a pin to a track of their own choosing.
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  foreach pin [dict get $abstract pins] {
    lassign $pin name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pin $name of $::grade(pins) is no port of the design" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}]
    $bpin setPlacementStatus FIRM
  }
}

save_stage floorplan
