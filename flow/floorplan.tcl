# outline, macros, pins and taps

source $::env(FLOW_DIR)/setup.tcl
load_stage netlist

# outline
# The build's settings give the core in sites and rows, long edges west
# and east, with a margin of 1.08 um to the die edge for the pins.
set margin 1.08
lassign $::grade(core) core_sites core_rows
set core_width [expr {$core_sites * 0.054}]
set core_height [expr {$core_rows * 0.27}]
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
# The settings give the columns, the banks in each and the row of the
# array's south edge, or "top" for as high as the rows allow. Banks are
# numbered south to north, column by column from the west. Even columns
# are mirrored so their pins face east, and odd ones face west into a
# 15 um channel shared with the column before, so three columns stand as
# A, channel, B and C back to back.
# The wide-word derivative's banks are 256x128 macros, twice as tall.
set bank_master $::fb_macro
set bank_width 16.72
set bank_height [expr {$bank_master eq "fakeram_256x128" ? 84.0 : 42.0}]
set channel 15.0

# A bank's lowest pin (rd_out[0]) lies 0.048 um above its edge, and a wire
# to it breaks M4 spacing to an abutting bank below. Banks stand two rows
# apart, which the tap halo keeps free of rows.
set bank_gap 0.54
set per_column [dict get $::grade(array) per_column]
set array_height [expr {$per_column * $bank_height + ($per_column - 1) * $bank_gap}]
set array_row [dict get $::grade(array) row]
if {$array_row eq "top"} {
  set array_row [expr {int(($core_height - $array_height) / 0.27)}]
}
set array_bottom [expr {$core_bottom + $array_row * 0.27}]

set banks [instances_of $bank_master]
set columns [dict get $::grade(array) columns]
if {[llength $banks] != $columns * $per_column} {
  error "expected [expr {$columns * $per_column}] frame-buffer macros, found [llength $banks]"
}
foreach inst $banks {
  set bank [bank_of $inst]
  set column [expr {$bank / $per_column}]
  set x [expr {$core_left + $column * $bank_width + (($column + 1) / 2) * $channel}]
  set y [expr {$array_bottom + ($bank % $per_column) * ($bank_height + $bank_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [expr {$column % 2 ? "R0" : "MY"}]
}
set array_right [expr {$core_left + $columns * $bank_width + ($columns / 2) * $channel}]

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

# the edge nearest to a point of a die
proc pin_edge {x y width height} {
  set gaps [list [list west $x] [list east [expr {$width - $x}]] \
    [list south $y] [list north [expr {$height - $y}]]]
  return [lindex [lsort -real -index 1 $gaps] 0 0]
}

# clk_core enters on M6 at mid-height of the west edge, beside the array.
place_pin -pin_name clk_core -layer M6 -location [list 0 [expr {$die_height / 2}]] \
  -force_to_die_boundary

# Capture pins stay below the array, and south pins clear of the FIFO and
# the symbol RAMs. North pins start 20 um in, or 5 um east of an array that
# reaches the core's north edge.
set middle [expr {$die_height / 2}]
set north_start [expr {$::grade(north_start) eq "array" ? round($array_right + 5) : $::grade(north_start)}]
set_io_pin_constraint -region left:2-39 -pin_names [ports_like {cap_* clk_cap rst_cap_n}]
set_io_pin_constraint -region top:$north_start-[expr {round($die_width - 20)}] \
  -pin_names [ports_like {cfg_* clk_cfg rst_cfg_n}]
set_io_pin_constraint -region right:[expr {round($middle - 50)}]-[expr {round($middle + 50)}] \
  -pin_names [ports_like {res_*}]
set_io_pin_constraint -region bottom:30-[expr {round($die_width - 36)}] \
  -pin_names [ports_like {rst_core_n scan_*}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$::grade(pins) eq ""} {
  place_pins -hor_layers M4 -ver_layers M5
}

# An outline of its own keeps an earlier release's pin order: the pin
# placer picks the places on each edge, and the pins are dealt out to
# them in the order that the release's abstract gives along that edge.
if {$::grade(pin_order) ne ""} {
  source $::env(FLOW_DIR)/abstract_pins.tcl
  set abstract [abstract_pins $::grade(pin_order)]
  lassign [dict get $abstract size] old_width old_height
  set order {}
  foreach pin [dict get $abstract pins] {
    lassign $pin name layer x1 y1 x2 y2
    set edge [pin_edge [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $old_width $old_height]
    dict lappend order $edge [list [expr {$edge in {west east} ? $y1 : $x1}] $name]
  }
  dict for {edge pins} $order {
    set names [lmap pin [lsort -real -index 0 $pins] {lindex $pin 1}]
    set places {}
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "pin $name of $::grade(pin_order) is no port of the design" }
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set here [pin_edge [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $die_width $die_height]
      if {$here ne $edge} { error "pin $name is placed $here, but stands $edge in $::grade(pin_order)" }
      lappend places [list [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}] \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach name $names place [lsort -integer -index 0 $places] {
      lassign $place along layer x1 y1 x2 y2
      set bterm [$block findBTerm $name]
      set bpin [lindex [$bterm getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      if {[[$box getTechLayer] getName] ne $layer} { error "pin $name is on another layer than the place it takes" }
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2
      $bpin setPlacementStatus FIRM
    }
  }
}

# A grade that takes an earlier release's pins copies each shape from that
# release's abstract, so that either fits the same slot.
if {$::grade(pins) ne ""} {
  source $::env(FLOW_DIR)/abstract_pins.tcl
  set abstract [abstract_pins $::grade(pins)]
  if {abs([lindex [dict get $abstract size] 0] - $die_width) > 0.001
      || abs([lindex [dict get $abstract size] 1] - $die_height) > 0.001} {
    error "die $die_width x $die_height differs from [dict get $abstract size] in $::grade(pins)"
  }
  # The shapes go into the database as they stand, because the pin
  # commands snap a pin to a track of their own choosing.
  set tech [[ord::get_db] getTech]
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
