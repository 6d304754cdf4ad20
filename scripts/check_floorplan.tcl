# floorplan and scan check of a placed or routed layout, CHECK_DEF=placed.def openroad -exit check_floorplan.tcl

set def_file $::env(CHECK_DEF)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc figure {name value verdict} {
  puts [format "%-36s %-34s %s" $name $value [expr {$verdict ? "ok" : "MISS"}]]
  if {!$verdict} { incr ::misses }
}

proc um {value} { expr {$value / $::units} }

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# utilization
# Cells and taps over the core, fill and decap left out, macros counted by
# their LEF outlines.
set cell_area 0.0
set macro_area 0.0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match {*FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} { incr unplaced }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
figure "placed instances" "$unplaced unplaced" [expr {$unplaced == 0}]
# The core's size is the build's settings (FLOW_GRADE), in sites of 0.054 um
# and rows of 0.27 um.
source $::env(FLOW_GRADE)
lassign $::grade(core) sites rows
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
figure "core (um)" [format "%.3f x %.3f, settings %d sites by %d rows" $core_width $core_height $sites $rows] \
  [expr {abs($core_width - $sites * 0.054) < 0.0005 && abs($core_height - $rows * 0.27) < 0.0005}]

# The ratio target (CORE_RATIO) is the requirements' 1.6:1 outline, or
# 1.25:1 in the compact derivative's limits, never the settings.
set ratio [expr {$core_height / $core_width}]
set target [expr {[info exists ::env(CORE_RATIO)] ? $::env(CORE_RATIO) : ""}]
if {[string is double -strict $target]} {
  figure "core height over width" [format "%.4f, target %s within 0.02" $ratio $target] \
    [expr {abs($ratio - $target) < 0.02}]
} else {
  figure "core height over width" [format "%.4f, no target in CORE_RATIO" $ratio] 0
}
figure "macro area (um2)" [format %.0f $macro_area] [expr {abs($macro_area - 9724) < 5}]
figure "utilization (%)" [format "%.1f, at most 62" $utilization] [expr {$utilization <= 62.0}]

# macros
# Only R0 and MY, inside the core, and on the east and west either flush with
# the core edge or another macro, or with rows of at least 14 um beside them.
# The rows are measured as the tap placement cut them, because the halo and
# the site grid take up to 1 um off the gap between the outlines.
set edge 0.05
set shortest_row 14.0
set rows {}
set lengths {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lappend lengths [um [expr {[$box xMax] - [$box xMin]}]]
}
set least [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
figure "shortest row (um)" [format "%.2f of %d rows" $least [llength $rows]] \
  [expr {[llength $rows] && $least >= $shortest_row}]

# the shortest row piece ending within 1 um of a macro side, or "none"
proc side_rows {side left bottom right top} {
  set shortest none
  foreach row $::rows {
    lassign $row row_left row_bottom row_right row_top
    if {$row_top <= $bottom + $::edge || $row_bottom >= $top - $::edge} continue
    set distance [expr {$side eq "west" ? $left - $row_right : $row_left - $right}]
    if {$distance < -$::edge || $distance > 1.0} continue
    set length [expr {$row_right - $row_left}]
    if {$shortest eq "none" || $length < $shortest} { set shortest $length }
  }
  return $shortest
}

set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  dict set boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
# twelve 256x64 frame-buffer banks, or six 256x128 in the wide-word derivative
set banks_expected [expr {[dict exists $counts fakeram_256x128] ? 6 : 12}]
figure "macros by master" [join [lsort [dict values $counts]] /] \
  [expr {[lsort -integer [dict values $counts]] eq [lsort -integer [list 1 1 2 $banks_expected]]}]
foreach inst $macros {
  set name [$inst getName]
  lassign [dict get $boxes $name] left bottom right top
  set orient [$inst getOrient]
  set inside [expr {$left >= $core_left - $edge && $right <= $core_right + $edge
    && $bottom >= $core_bottom - $edge && $top <= $core_top + $edge}]
  set west_gap [expr {$left - $core_left}]
  set east_gap [expr {$core_right - $right}]
  set overlaps 0
  dict for {other other_box} $boxes {
    if {$other eq $name} continue
    lassign $other_box other_left other_bottom other_right other_top
    if {$other_top <= $bottom + $edge || $other_bottom >= $top - $edge} continue
    if {$other_left < $right - $edge && $other_right > $left + $edge} { incr overlaps }
    if {$other_right <= $left + $edge} { set west_gap [expr {min($west_gap, $left - $other_right)}] }
    if {$other_left >= $right - $edge} { set east_gap [expr {min($east_gap, $other_left - $right)}] }
  }
  set rows_ok 1
  set beside {}
  foreach side {west east} gap [list $west_gap $east_gap] {
    if {$gap <= $edge} {
      lappend beside flush
      continue
    }
    set length [side_rows $side $left $bottom $right $top]
    if {$length eq "none" || $length < $shortest_row} { set rows_ok 0 }
    lappend beside [expr {$length eq "none" ? "none" : [format %.2f $length]}]
  }
  set label [string map {\\ {}} $name]
  figure $label [format "%s at %.2f %.2f, rows %s" $orient $left $bottom [join $beside /]] \
    [expr {$orient in {R0 MY} && $inside && !$overlaps && $rows_ok}]
}

# cell density beside the frame-buffer array
# Reported only. The cells sit where their nets pull them, and these
# figures show how much of the west side they leave empty.
set array_right $core_left
set array_bottom $core_top
set array_top $core_bottom
foreach inst $macros {
  if {![string match fakeram_256x* [[$inst getMaster] getName]]} continue
  lassign [dict get $boxes [$inst getName]] left bottom right top
  set array_right [expr {max($array_right, $right)}]
  set array_bottom [expr {min($array_bottom, $bottom)}]
  set array_top [expr {max($array_top, $top)}]
}
set regions [list \
  "north of the array" [list $core_left $array_top $array_right $core_top] \
  "south of the array" [list $core_left $core_bottom $array_right $array_bottom] \
  "within the array" [list $core_left $array_bottom $array_right $array_top] \
  "east of the array" [list $array_right $core_bottom $core_right $core_top]]

proc overlap {low high other_low other_high} {
  expr {max(0.0, min($high, $other_high) - max($low, $other_low))}
}

set region_cells {}
foreach {name region} $regions { dict set region_cells $name 0.0 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match {*FILLER*} $master_name] || [string match {DECAP*} $master_name]} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  foreach {name region} $regions {
    lassign $region left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      dict set region_cells $name [expr {[dict get $region_cells $name] + $area}]
      break
    }
  }
}
foreach {name region} $regions {
  lassign $region left bottom right top
  set free [expr {($right - $left) * ($top - $bottom)}]
  dict for {other other_box} $boxes {
    lassign $other_box other_left other_bottom other_right other_top
    set covered [expr {[overlap $left $right $other_left $other_right]
      * [overlap $bottom $top $other_bottom $other_top]}]
    set free [expr {$free - $covered}]
  }
  set density [expr {$free > 0 ? 100.0 * [dict get $region_cells $name] / $free : 0.0}]
  figure "cell density $name (%)" [format "%.1f of %.0f um2" $density $free] 1
}

# pins
# Edges as the interface places them; clk_core on M6 at mid-height.
proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
      return [list $x $y [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc pin_edge {x y} {
  set gaps [list [list west $x] [list east [expr {$::die_width - $x}]] \
    [list south $y] [list north [expr {$::die_height - $y}]]]
  return [lindex [lsort -real -index 1 $gaps] 0 0]
}

set rules {
  {cap_* west 0 0.34} {clk_cap west 0 0.34} {rst_cap_n west 0 0.34}
  {cfg_* north 0 1} {clk_cfg north 0 1} {rst_cfg_n north 0 1}
  {res_* east 0.25 0.75} {clk_core west 0.33 0.67}
  {rst_core_n south 0 1} {scan_* south 0 1}
}
set pin_misses {}
set signal_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend pin_misses "$name unplaced"
    continue
  }
  lassign $place x y layer
  dict incr signal_layers $layer
  foreach rule $rules {
    lassign $rule pattern side low high
    if {![string match $pattern $name]} continue
    set along [expr {$side in {west east} ? $y / $die_height : $x / $die_width}]
    if {[pin_edge $x $y] ne $side || $along < $low || $along > $high} {
      lappend pin_misses "$name at [format "%.1f %.1f" $x $y]"
    }
    break
  }
}
lassign [pin_place [$block findBTerm clk_core]] x y clock_layer
figure "pins off their edge" "[llength $pin_misses] [lrange $pin_misses 0 3]" [expr {![llength $pin_misses]}]
figure "clk_core pin layer" $clock_layer [expr {$clock_layer eq "M6"}]

# routing layers
# Signal pins and the flow's routing layers stay on M1 to M7, and the
# supply pins sit on M9.
set signal_top 0
dict for {layer count} $signal_layers {
  set signal_top [expr {max($signal_top, [string range $layer 1 end])}]
}
figure "highest signal pin layer" M$signal_top [expr {$signal_top <= 7}]
set setup [open $::env(FLOW_DIR)/setup.tcl]
set flow_layers [regexp -inline {set_routing_layers -signal M(\d)-M(\d) -clock M(\d)-M(\d)} [read $setup]]
close $setup
figure "flow routing layers" [lrange $flow_layers 1 end] \
  [expr {[llength $flow_layers] == 5 && [lindex $flow_layers 2] <= 7 && [lindex $flow_layers 4] <= 7}]
foreach supply {VDD VSS} {
  set layers {}
  foreach pin [[$block findBTerm $supply] getBPins] {
    foreach box [$pin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
  }
  figure "$supply pin layers" [dict keys $layers] [expr {[dict keys $layers] eq "M9"}]
}
# The database gives no layer per wire segment in Tcl, so the layers are
# read from the routed segments of the DEF's regular nets.
set wire_top 0
set def [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS \d+} $line]} { set in_nets 1 }
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[regexp {(?:ROUTED|FIXED|COVER|NEW) M(\d+)} $line -> level]} {
    set wire_top [expr {max($wire_top, $level)}]
  }
}
close $def
figure "highest signal wire layer" [expr {$wire_top ? "M$wire_top" : "no wires yet"}] [expr {$wire_top <= 7}]

# scan chains
# Each chain runs from scan_in[i] through scan flops of one clock domain to
# the AND gate on scan_out[i].
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Buffers, inverters and delay cells that the repairs put into a chain are
# looked through, whatever their polarity.
proc repair_cell {inst} {
  regexp {^(BUFx|INVx|HB[1-4]xp67)} [[$inst getMaster] getName]
}

# scan inputs, scan-out gates and ports that a net reaches through repair cells
proc scan_loads {net} {
  set loads {}
  set nets [expr {$net eq "NULL" ? {} : [list $net]}]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] { lappend loads [list port [$bterm getName]] }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend loads [list flop $inst]
        } elseif {[string match AND2* $master] && [string match scan_out_gate* [$inst getName]]} {
          lappend loads [list end $inst]
        } elseif {[repair_cell $inst]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} { lappend next $out }
        }
      }
    }
    set nets $next
  }
  return $loads
}

proc load_names {loads} {
  if {![llength $loads]} { return nothing }
  join [lmap load $loads {
    lassign $load kind object
    expr {$kind eq "port" ? $object : [$object getName]}
  }] ", "
}

# the port that drives a net through repair cells
proc driving_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![repair_cell $driver]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set total_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr total_flops }
  if {[string match *sync_stage* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    figure "[$inst getName] scanned" yes 0
  }
}
set lengths {}
set on_chains 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last "scan_in\[$chain\]"
  set domains {}
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $total_flops} {
    set steps [lmap load [scan_loads $net] {
      expr {[lindex $load 0] in {flop end} ? $load : [continue]}
    }]
    if {[llength $steps] != 1} {
      puts "chain $chain breaks after $last, which reaches [load_names $steps]"
      break
    }
    lassign [lindex $steps 0] kind inst
    if {$kind eq "end"} {
      set outputs [scan_loads [[$inst findITerm Y] getNet]]
      set mode [driving_port [[$inst findITerm B] getNet]]
      set ended [expr {$outputs eq [list [list port "scan_out\[$chain\]"]] && $mode eq "scan_mode"}]
      if {!$ended} {
        puts "chain $chain ends on [$inst getName], which reaches [load_names $outputs] with mode from '$mode'"
      }
      break
    }
    dict set domains [clock_port $inst] 1
    incr length
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  incr on_chains $length
  set domain [dict keys $domains]
  dict lappend lengths $domain $length
  figure "chain $chain" "$length flops, $domain" [expr {$ended && [llength $domain] == 1}]
}
figure "scan flops on chains" "$on_chains of $total_flops" [expr {$on_chains == $total_flops && $total_flops > 0}]
# Release 1.1's ECO added a flop to each of two chains, so its routed
# layout is checked with CHAIN_SPREAD=2 (eco/eco.mk).
set spread_allowed [expr {[info exists ::env(CHAIN_SPREAD)] ? $::env(CHAIN_SPREAD) : 1}]
dict for {domain list} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
  figure "chain balance in $domain" "lengths differ by $spread" [expr {$spread <= $spread_allowed}]
}

# outline and pins of an earlier release
# A grade that must fit an earlier release's slot has its die size and
# every signal pin's layer, shape and place compared with that release's
# abstract (PINS_FROM).
if {[info exists ::env(PINS_FROM)] && $::env(PINS_FROM) ne ""} {
  source [file dirname [info script]]/../flow/abstract_pins.tcl
  set abstract [abstract_pins $::env(PINS_FROM)]
  lassign [dict get $abstract size] width height
  set die_left [um [$die xMin]]
  set die_bottom [um [$die yMin]]
  figure "die as the abstract's (um)" [format "%.3f x %.3f at %.3f %.3f" $die_width $die_height $die_left $die_bottom] \
    [expr {abs($die_width - $width) < 0.0005 && abs($die_height - $height) < 0.0005
      && $die_left == 0 && $die_bottom == 0}]
  set differing 0
  set seen {}
  foreach pin [dict get $abstract pins] {
    lassign $pin name layer x1 y1 x2 y2
    dict set seen $name 1
    set bterm [$block findBTerm $name]
    set shapes {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] \
            [um [$box xMax]] [um [$box yMax]]]
        }
      }
    }
    set equal [expr {[llength $shapes] == 1}]
    if {$equal} {
      lassign [lindex $shapes 0] got_layer gx1 gy1 gx2 gy2
      foreach a [list $x1 $y1 $x2 $y2] b [list $gx1 $gy1 $gx2 $gy2] {
        if {abs($a - $b) > 0.0005} { set equal 0 }
      }
      if {$got_layer ne $layer} { set equal 0 }
    }
    if {!$equal} {
      incr differing
      if {$differing <= 10} {
        puts "pin $name differs from the abstract: [list $layer $x1 $y1 $x2 $y2] there, [list $shapes] here"
      }
    }
  }
  set extra 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $seen [$bterm getName]]} {
      incr extra
      puts "pin [$bterm getName] differs from the abstract: not in it"
    }
  }
  figure "pins as the abstract's" [format "%d of %d equal, %d more here" \
    [expr {[dict size $seen] - $differing}] [dict size $seen] $extra] [expr {!$differing && !$extra}]
}

# pin sides and order of an earlier release
# An outline of its own keeps the sides and, along each edge, the order of
# the signal pins in that release's abstract (PIN_ORDER_FROM).
proc edge_orders {pins width height} {
  set order {}
  foreach pin $pins {
    lassign $pin name x y
    set edge [pin_edge_of $x $y $width $height]
    dict lappend order $edge [list [expr {$edge in {west east} ? $y : $x}] $name]
  }
  set names {}
  foreach edge {west north east south} {
    dict set names $edge [expr {[dict exists $order $edge]
      ? [lmap pin [lsort -real -index 0 [dict get $order $edge]] {lindex $pin 1}] : {}}]
  }
  return $names
}

proc pin_edge_of {x y width height} {
  set gaps [list [list west $x] [list east [expr {$width - $x}]] \
    [list south $y] [list north [expr {$height - $y}]]]
  return [lindex [lsort -real -index 1 $gaps] 0 0]
}

if {[info exists ::env(PIN_ORDER_FROM)] && $::env(PIN_ORDER_FROM) ne ""} {
  source [file dirname [info script]]/../flow/abstract_pins.tcl
  set abstract [abstract_pins $::env(PIN_ORDER_FROM)]
  lassign [dict get $abstract size] width height
  set old_pins [lmap pin [dict get $abstract pins] {
    lassign $pin name layer x1 y1 x2 y2
    list $name [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  }]
  set new_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set place [pin_place $bterm]
    if {$place ne ""} { lappend new_pins [list [$bterm getName] {*}[lrange $place 0 1]] }
  }
  set old_order [edge_orders $old_pins $width $height]
  set new_order [edge_orders $new_pins $die_width $die_height]
  foreach edge {west north east south} {
    set old [dict get $old_order $edge]
    set new [dict get $new_order $edge]
    set first ""
    foreach a $old b $new {
      if {$a ne $b} { set first "first difference: $a there, $b here"; break }
    }
    if {$first ne ""} { puts "pins on the $edge edge differ from the abstract's order, $first" }
    figure "$edge pins in the abstract's order" [format "%d here, %d there" [llength $new] [llength $old]] \
      [expr {$first eq "" && [llength $old] > 0}]
  }
}

if {!([info exists ::env(PINS_FROM)] && $::env(PINS_FROM) ne "")
    && !([info exists ::env(PIN_ORDER_FROM)] && $::env(PIN_ORDER_FROM) ne "")} {
  puts "pins: no earlier abstract named (PINS_FROM, PIN_ORDER_FROM), so pins are not compared"
}

puts "floorplan check: $misses misses"
exit [expr {$misses ? 1 : 0}]
