# spare-cell check of a placed or routed layout, CHECK_DEF=placed.def openroad -exit check_spares.tcl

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

# the first few names of a list, for a message
proc some {names} {
  expr {[llength $names] > 3 ? "[lrange $names 0 2] ..." : $names}
}

# spares and the other cells
# Spares are named spare_CLUSTER_ROLE, the cluster as cCC_rRR on the grid
# or eNN for an extra one. Taps, fill, decap and macros are left out of
# the cell count.
set kinds {INV INVx* BUF BUFx* NAND2 NAND2* NOR2 NOR2x* AOI22 AOI22* OAI22 OAI22* XOR2 XOR2*
  DFF DFFHQN* TIEHI TIEHI* TIELO TIELO*}
set spares {}
set clusters {}
set by_master {}
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
  incr cells
  if {![regexp {^spare_(c\d+_r\d+|e\d+)_[a-z0-9]+$} [$inst getName] -> cluster]} continue
  lappend spares $inst
  set kind other
  foreach {label pattern} $kinds {
    if {[string match $pattern $master_name]} { set kind $label }
  }
  dict lappend clusters $cluster $kind
  dict incr by_master $master_name
}
puts "spare cells by master: [join [lmap {name count} $by_master {list $name $count}] {, }]"

set flavours {}
dict for {master_name count} $by_master {
  set flavour ?
  regexp {_ASAP7_75t_(\w+)$} $master_name -> flavour
  dict incr flavours $flavour $count
}
figure "spare cell flavour" [dict keys $flavours] [expr {[dict keys $flavours] eq "L"}]

# Each cluster holds one cell of every kind.
set incomplete {}
dict for {cluster found} $clusters {
  if {[lsort $found] ne [lsort [dict keys $kinds]]} { lappend incomplete $cluster }
}
figure "clusters" "[dict size $clusters], [llength $incomplete] incomplete [some $incomplete]" \
  [expr {[dict size $clusters] > 0 && ![llength $incomplete]}]
set share [expr {$cells ? 100.0 * [llength $spares] / $cells : 0.0}]
figure "spare share of cells (%)" [format "%.2f (%d of %d), 0.5 to 2" $share [llength $spares] $cells] \
  [expr {$share >= 0.5 && $share <= 2.0}]

# distance to the nearest cluster
# Every point of a 1 um grid over the core, outside the macros' outlines,
# is measured to the middle of the nearest cluster's cells.
set extents {}
foreach inst $spares {
  regexp {^spare_(.+)_[a-z0-9]+$} [$inst getName] -> cluster
  set box [$inst getBBox]
  if {[dict exists $extents $cluster]} {
    lassign [dict get $extents $cluster] left bottom right top
  } else {
    lassign {1e12 1e12 -1e12 -1e12} left bottom right top
  }
  dict set extents $cluster [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
    [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
}
set centres [lmap {cluster extent} $extents {
  lassign $extent left bottom right top
  list [um [expr {($left + $right) / 2.0}]] [um [expr {($bottom + $top) / 2.0}]]
}]
set outlines [lmap inst $macros {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
set core [$block getCoreArea]
set worst 0.0
set worst_at {}
set samples 0
if {[llength $centres]} {
  for {set x [expr {[um [$core xMin]] + 0.5}]} {$x < [um [$core xMax]]} {set x [expr {$x + 1.0}]} {
    for {set y [expr {[um [$core yMin]] + 0.5}]} {$y < [um [$core yMax]]} {set y [expr {$y + 1.0}]} {
      set inside 0
      foreach outline $outlines {
        lassign $outline left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set inside 1
          break
        }
      }
      if {$inside} continue
      incr samples
      set nearest 1e12
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, ($x - $cx) ** 2 + ($y - $cy) ** 2)}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [list $x $y]
      }
    }
  }
}
set worst [expr {sqrt($worst)}]
figure "farthest from a cluster (um)" [expr {[llength $centres] ? [format "%.2f at %s of %d points, at most 20" \
  $worst [join [lmap value $worst_at {format %.1f $value}] {, }] $samples] : "no clusters"}] \
  [expr {[llength $centres] && $worst <= 20.0}]

# ties, clock and open outputs
# Every input but the flop's clock comes from a tie cell, and the clock
# pin traces back through the tree's buffers to clk_core. Outputs other
# than the ties' are open, and a tie drives spares alone.
proc clock_port {iterm} {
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

proc tie_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    $iterm getInst
  }]
  expr {[llength $drivers] == 1 && [regexp {^TIE(HI|LO)} [[[lindex $drivers 0] getMaster] getName]]}
}

set untied {}
set unclocked {}
set driving {}
set foreign {}
foreach inst $spares {
  set is_tie [string match TIE* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [$iterm getName]
    if {[$iterm isOutputSignal]} {
      set others {}
      if {$net ne "NULL"} {
        set others [lmap other [$net getITerms] { if {$other eq $iterm} continue; set other }]
        if {[llength [$net getBTerms]]} { lappend others port }
      }
      if {$is_tie} {
        foreach other $others {
          if {$other eq "port" || ![string match spare_* [[$other getInst] getName]]} { lappend foreign $pin }
        }
      } elseif {[llength $others]} {
        lappend driving $pin
      }
    } elseif {[$iterm getSigType] eq "CLOCK"} {
      if {[clock_port $iterm] ne "clk_core"} { lappend unclocked $pin }
    } elseif {![tie_driver $net]} {
      lappend untied $pin
    }
  }
}
figure "spare inputs off a tie" "[llength $untied] [some $untied]" [expr {![llength $untied]}]
figure "spare clocks off clk_core" "[llength $unclocked] [some $unclocked]" \
  [expr {![llength $unclocked] && [llength $spares]}]
figure "spare outputs connected" "[llength $driving] [some $driving]" [expr {![llength $driving]}]
figure "spare ties with other loads" "[llength [lsort -unique $foreign]] [some [lsort -unique $foreign]]" \
  [expr {![llength $foreign]}]

# placement
# Fixed, on a row of the same orientation and on its site grid, clear of
# the macros, and overlapping no other cell.
set rows_at {}
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set loose {}
set off_row {}
set on_macro {}
set spans {}
foreach inst $spares {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend loose $name }
  set box [$inst getBBox]
  set fits 0
  if {[dict exists $rows_at [$box yMin]]} {
    foreach row [dict get $rows_at [$box yMin]] {
      set row_box [$row getBBox]
      if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]
          && ([$box xMin] - [$row_box xMin]) % [$row getSpacing] == 0
          && [$inst getOrient] eq [$row getOrient] && [$box yMax] == [$row_box yMax]} {
        set fits 1
      }
    }
  }
  if {!$fits} { lappend off_row $name }
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] && [$box xMax] > [$macro_box xMin]
        && [$box yMin] < [$macro_box yMax] && [$box yMax] > [$macro_box yMin]} {
      lappend on_macro $name
    }
  }
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set overlaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![dict exists $spans [$box yMin]]} continue
  foreach span [dict get $spans [$box yMin]] {
    lassign $span left right spare
    if {$spare ne $inst && [$box xMin] < $right && [$box xMax] > $left} {
      lappend overlaps "[$spare getName]/[$inst getName]"
    }
  }
}
figure "spares not fixed" "[llength $loose] [some $loose]" [expr {![llength $loose]}]
figure "spares off their row or site" "[llength $off_row] [some $off_row]" [expr {![llength $off_row]}]
figure "spares over a macro" "[llength $on_macro] [some $on_macro]" [expr {![llength $on_macro]}]
figure "spares overlapping a cell" "[llength $overlaps] [some $overlaps]" [expr {![llength $overlaps]}]

# cluster list for the hand-off notes (SPARES_LIST), generated here
if {[info exists ::env(SPARES_LIST)]} {
  set list [open $::env(SPARES_LIST) w]
  puts $list "# spare clusters of $::env(CHECK_DEF), written by scripts/check_spares.tcl"
  puts $list "# cluster, lower-left x and y, upper-right x and y (um, die), cells west to east"
  dict for {cluster extent} $extents {
    lassign $extent left bottom right top
    set members [lsort -command {apply {{a b} {
      expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [lmap inst $spares {
      if {![string match spare_${cluster}_* [$inst getName]]} continue
      set inst
    }]]
    puts $list [format "%s,%.3f,%.3f,%.3f,%.3f,%s" $cluster [um $left] [um $bottom] [um $right] [um $top] \
      [join [lmap inst $members {[$inst getMaster] getName}] " "]]
  }
  close $list
}

puts "spare check: $misses misses"
exit [expr {$misses ? 1 : 0}]
