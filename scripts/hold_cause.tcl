# hold buffers by the paths they sit on, at one corner and mode
# CHECK_DEF, CORNER, SPEF and SDC as for corner.tcl. Each chain of hold<N>
# buffers is timed through its first buffer: the worst hold path there
# gives the launch and capture registers, each by unit (the first two
# levels of its name, a macro by its master) and by whether a clock gate
# stands above it, and the clock skew between them. Chains without a path
# in this mode are counted apart, and a run that traces none fails.

source [file dirname [info script]]/corner.tcl

set block [ord::get_db_block]

proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc unit_of {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return [$master getName] }
  set parts [split [string map {\\ {}} [$inst getName]] .]
  if {[llength $parts] == 1} { return top }
  join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .
}

# the clock port above the clock pin, through tree buffers, and whether a
# clock gate stands on the way
proc gated {inst} {
  set gate free
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} { set net [$iterm getNet] }
  }
  for {set depth 0} {$depth < 40 && $net ne "" && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return "[[lindex [$net getBTerms] 0] getName] $gate" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    set net ""
    if {[string match ICG* $master]} {
      set gate gated
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} { set net [$iterm getNet] }
      }
    }
  }
  return "none $gate"
}

proc early_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return $early }
  return ""
}

# clock pin of the cell at a path's end, with its unit and gate
proc side {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { return [list port:$pin_name "port free" ""] }
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  set clock_pin ""
  foreach name {CLK clk} {
    set found [get_pins -quiet [get_full_name [$pin instance]]/$name]
    if {$found ne ""} { set clock_pin $found }
  }
  set time [expr {$clock_pin eq "" ? "" : [early_arrival $clock_pin]}]
  list [unit_of $inst] [gated $inst] $time
}

set total 0
set chains 0
set untimed 0
set by_end {}
set by_path {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} { set input $iterm }
  }
  if {$input eq "" || [$input getNet] eq "NULL"} { error "hold buffer [$inst getName] has no input net" }
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} continue

  # buffers in the chain
  set count 0
  set next [list $inst]
  while {[llength $next]} {
    set cell [lindex $next 0]
    set next [lrange $next 1 end]
    incr count
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [is_hold [$load getInst]]} { lappend next [$load getInst] }
      }
    }
  }
  incr chains

  # A buffer behind a merge carries paths from several registers. The
  # worst of them after repair need not be the one that asked for it, so a
  # chain that any path between two clocks passes is counted under that
  # path, since the repairs give such paths a wider hold margin.
  set paths [find_timing_paths -path_delay min -through [get_pins [$input getName]] \
    -group_path_count 20 -endpoint_path_count 20]
  if {![llength $paths]} {
    incr untimed $count
    continue
  }
  set path [lindex $paths 0]
  lassign [side [get_full_name [get_property $path startpoint]]] launch launch_gate launch_time
  lassign [side [get_full_name [get_property $path endpoint]]] capture capture_gate capture_time
  foreach other [lrange $paths 1 end] {
    if {[lindex $launch_gate 0] ne [lindex $capture_gate 0]} break
    set other_launch [side [get_full_name [get_property $other startpoint]]]
    if {[lindex $other_launch 1 0] ni [list [lindex $capture_gate 0] none port]} {
      set path $other
      lassign $other_launch launch launch_gate launch_time
      lassign [side [get_full_name [get_property $path endpoint]]] capture capture_gate capture_time
    }
  }
  set skew [expr {$launch_time ne "" && $capture_time ne "" ? $capture_time - $launch_time : ""}]

  # HOLD_SAMPLE=PATTERN lists the chains of the capture units that match
  if {[info exists ::env(HOLD_SAMPLE)] && [string match $::env(HOLD_SAMPLE) $capture]} {
    puts [format "chain %2d buffers, skew %s ps: %s -> %s" $count [expr {$skew eq "" ? "-" : [format %.1f $skew]}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set key [format "%-28s %s" $capture [join $capture_gate]]
  if {![dict exists $by_end $key]} { dict set by_end $key {0 0.0 0 0} }
  lassign [dict get $by_end $key] buffers skew_sum timed late
  if {$skew ne ""} {
    set skew_sum [expr {$skew_sum + $skew}]
    incr timed
    if {$skew > 10} { incr late $count }
  }
  dict set by_end $key [list [expr {$buffers + $count}] $skew_sum $timed $late]
  set key [format "%-14s -> %-14s" [join $launch_gate] [join $capture_gate]]
  if {![dict exists $by_path $key]} { dict set by_path $key {0 0.0 0} }
  lassign [dict get $by_path $key] buffers skew_sum timed
  if {$skew ne ""} {
    set skew_sum [expr {$skew_sum + $skew}]
    incr timed
  }
  dict set by_path $key [list [expr {$buffers + $count}] $skew_sum $timed]
}

puts "hold buffers $total in $chains chains at $::env(CORNER), [file tail $::env(SDC)], layout $::env(CHECK_DEF)"
puts "by capture register (unit, clock, clock gate above it), with the mean clock skew (capture less"
puts "launch, ps) and the buffers on chains whose capture clock comes over 10 ps late:"
foreach key [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::by_end $b] 0] - [lindex [dict get $::by_end $a] 0]}}}} [dict keys $by_end]] {
  lassign [dict get $by_end $key] buffers skew_sum timed late
  puts [format "  %5d  %s  %6s  %5d" $buffers $key [expr {$timed ? [format %.1f [expr {$skew_sum / $timed}]] : "-"}] $late]
}
puts "by launch and capture clock and gate, with the mean clock skew (capture less launch, ps):"
foreach {key entry} $by_path {
  lassign $entry buffers skew_sum timed
  puts [format "  %5d  %s  %s" $buffers $key [expr {$timed ? [format %.1f [expr {$skew_sum / $timed}]] : "-"}]]
}
puts "  [format %5d $untimed]  without a path in this mode"
if {$total == 0 || $untimed == $total} {
  puts "hold cause: FAIL, $total hold buffers, $untimed without a path"
  exit 1
}
puts "hold cause: traced"
