# spare-cell clusters, fixed ahead of global placement

source $::env(FLOW_DIR)/setup.tcl
load_stage scan

# Every point of the standard-cell area must have a cluster within 20 um.
# A square grid of 24 um leaves no point over 17 um from a grid point, and
# the rest is margin for clusters moved off the macros. Each cluster lies
# in one row, its cells in this order, each with the tie on its inputs.
# NOR2 inputs go high and the others low, so that every gate's off network
# is a series stack, which leaks least. A grade may set either in
# ::grade(spares), a dict with the keys pitch and cells.
set pitch 24.0
set cells {
  inv   INVx1_ASAP7_75t_L    low
  buf   BUFx2_ASAP7_75t_L    low
  nand2 NAND2xp5_ASAP7_75t_L low
  nor2  NOR2xp33_ASAP7_75t_L high
  tiehi TIEHIx1_ASAP7_75t_L  {}
  tielo TIELOx1_ASAP7_75t_L  {}
  aoi22 AOI22xp5_ASAP7_75t_L low
  oai22 OAI22xp5_ASAP7_75t_L low
  xor2  XOR2xp5_ASAP7_75t_L  low
  dff   DFFHQNx1_ASAP7_75t_L low
}
foreach key {pitch cells} {
  if {[info exists ::grade(spares)] && [dict exists $::grade(spares) $key]} {
    set $key [dict get $::grade(spares) $key]
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock [$block findNet clk_core]

set width 0
foreach {role master_name tie} $cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name for the spare $role" }
  incr width [$master getWidth]
}

# keep-outs: macros with the tap halo, and placement blockages
set keepouts {}
set halo_x [expr {round(0.432 * $units)}]
set halo_y [expr {round(0.54 * $units)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# free stretches of every row
# Each stretch is {bottom orient site_width left right}, between the taps
# and endcaps already placed and clear of the keep-outs.
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [$box yMin]
  set blocked [expr {[dict exists $taken $bottom] ? [dict get $taken $bottom] : {}}]
  foreach keepout $keepouts {
    lassign $keepout left low right high
    if {$low < [$box yMax] && $high > $bottom} { lappend blocked [list $left $right] }
  }
  set site_width [$row getSpacing]
  set start [$box xMin]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span left right
    if {$right <= $start || $left >= [$box xMax]} continue
    if {$left > $start} { lappend stretches [list $bottom [$row getOrient] $site_width $start $left] }
    set start [expr {$start + $site_width * int(ceil(double($right - $start) / $site_width))}]
  }
  if {$start < [$box xMax]} {
    lappend stretches [list $bottom [$row getOrient] $site_width $start [$box xMax]]
  }
}

# The cluster goes to the free stretch whose place comes nearest to x y
# (dbu), and its middle is returned in um.
proc place_cluster {prefix x y} {
  global stretches cells width height block db clock units
  set best ""
  set best_distance 1e12
  set index 0
  foreach stretch $stretches {
    lassign $stretch bottom orient site_width left right
    if {$right - $left >= $width} {
      set sites [expr {round(double($x - $width / 2 - $left) / $site_width)}]
      set place [expr {$left + $site_width * max(0, min($sites, ($right - $left - $width) / $site_width))}]
      set distance [expr {hypot($place + $width / 2.0 - $x, $bottom + $height / 2.0 - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $index $place]
      }
    }
    incr index
  }
  if {$best eq ""} { error "no row has room for a spare cluster of [expr {$width / double($units)}] um" }
  lassign $best index place
  lassign [lindex $stretches $index] bottom orient site_width left right
  set stretches [lreplace $stretches $index $index [list $bottom $orient $site_width $left $place] \
    [list $bottom $orient $site_width [expr {$place + $width}] $right]]

  # cells, ties and the clock
  # The tree builder stops at a flop that may not be touched, so the flop
  # stays free and only the gates and ties are held.
  set ties {}
  set inputs {}
  set held {}
  set middle [list [expr {($place + $width / 2.0) / $units}] [expr {($bottom + $height / 2.0) / $units}]]
  foreach {role master_name tie} $cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$role]
    $inst setOrient $orient
    $inst setLocation $place $bottom
    $inst setPlacementStatus FIRM
    incr place [[$inst getMaster] getWidth]
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        if {$tie ne ""} continue
        set level [expr {[string match TIEHI* $master_name] ? "high" : "low"}]
        set net [odb::dbNet_create $block ${prefix}_$level]
        $iterm connect $net
        dict set ties $level $net
      } elseif {[$iterm getSigType] eq "CLOCK"} {
        $iterm connect $clock
        set clocked 1
      } else {
        lappend inputs $iterm $tie
      }
    }
    if {!$clocked} { lappend held $inst }
  }
  foreach {iterm tie} $inputs {
    $iterm connect [dict get $ties $tie]
  }
  foreach object [concat $held [dict values $ties]] {
    $object setDoNotTouch 1
  }
  return $middle
}

# grid
# Columns and rows are spread evenly about the core's middle. A grid point
# on a macro moves to the rows beside it.
set height [[[lindex [$block getRows] 0] getSite] getHeight]
set step [expr {round($pitch * $units)}]
set columns [expr {int(ceil(double([$core dx]) / $step))}]
set rows [expr {int(ceil(double([$core dy]) / $step))}]
set first_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $step) / 2}]
set first_y [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $step) / 2}]
set middles {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    lappend middles [place_cluster [format "spare_c%02d_r%02d" $column $row] \
      [expr {$first_x + $column * $step}] [expr {$first_y + $row * $step}]]
  }
}

# gaps in the cover
# The core outside the macros' outlines is sampled every micron. Between
# wide macros, such as the gaps of 0.54 um between frame-buffer banks, a
# point can lie over 20 um from every moved cluster. The farthest such
# point gets a cluster of its own, at the free place nearest to it, until
# every sample is within 19 um, which leaves room for the points between
# samples.
set outlines {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend outlines [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]
}
set reach 19.0
set far {}
set farthest 0.0
for {set x [expr {[$core xMin] / double($units) + 0.5}]} {$x < [$core xMax] / double($units)} {set x [expr {$x + 1.0}]} {
  for {set y [expr {[$core yMin] / double($units) + 0.5}]} {$y < [$core yMax] / double($units)} {set y [expr {$y + 1.0}]} {
    set inside 0
    foreach outline $outlines {
      lassign $outline left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set inside 1
        break
      }
    }
    if {$inside} continue
    set nearest 1e12
    foreach middle $middles {
      lassign $middle middle_x middle_y
      set nearest [expr {min($nearest, hypot($x - $middle_x, $y - $middle_y))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > $reach} { lappend far [list $x $y $nearest] }
  }
}
set extra 0
while {[llength $far]} {
  lassign [lindex [lsort -real -decreasing -index 2 $far] 0] x y
  incr extra
  set middle [place_cluster [format "spare_e%02d" $extra] [expr {round($x * $units)}] [expr {round($y * $units)}]]
  lappend middles $middle
  lassign $middle middle_x middle_y
  if {hypot($x - $middle_x, $y - $middle_y) > $reach} {
    error "no free place for a spare cluster within $reach um of $x $y"
  }
  set far [lmap point $far {
    lassign $point x y nearest
    set nearest [expr {min($nearest, hypot($x - $middle_x, $y - $middle_y))}]
    if {$nearest <= $reach} continue
    list $x $y $nearest
  }]
}
puts [format "spares: %d clusters of %d cells, pitch %.1f um, %d of them in gaps;\
  farthest sample from the grid's clusters %.2f um" \
  [expr {$columns * $rows + $extra}] [expr {[llength $cells] / 3}] $pitch $extra $farthest]

global_connect
save_stage spares
