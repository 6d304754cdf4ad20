# insertion delay, skew and skew schedule at one corner
# CHECK_DEF=final.def CORNER=slow SPEF=... SDC=func.sdc SCHEDULE=schedule_intent.rpt

source [file dirname [info script]]/corner.tcl

set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 100.0
set misses 0

proc figure {name value verdict} {
  puts [format "%-44s %-30s %s" $name $value [expr {$verdict ? "ok" : "MISS"}]]
  if {!$verdict} { incr ::misses }
}

# late arrival of the rising edge, derated
proc arrival {pin} {
  # report_arrival prints past with_output_to_variable in plain OpenROAD
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return $late }
  return ""
}

# intended offsets
# The clock tree stage writes the frame-buffer lead and the late groups'
# offsets that it chose from the placed timing. Every other sink is
# unscheduled.
set intent [open $::env(SCHEDULE)]
set intended {}
foreach line [split [read $intent] \n] {
  if {[regexp {^(\S+) lead ([0-9.]+)} $line -> group lead]} { dict set intended $group [expr {-$lead}] }
  if {[regexp {^late (\S+) offset ([0-9.]+) } $line -> group offset]} { dict set intended $group $offset }
}
close $intent
if {![dict exists $intended frame_buffer]} { error "no frame-buffer lead in $::env(SCHEDULE)" }

# a register's name without its bit and the synthesis suffix
proc register_of {name} {
  regsub {(\[[0-9]+\])*\$_[A-Za-z0-9_]+$} $name {} name
  return $name
}

proc group_of {pin} {
  set cell [$pin instance]
  if {[string match fakeram_256x* [get_property $cell ref_name]]} { return frame_buffer }
  set register [register_of [get_full_name $cell]]
  expr {[dict exists $::intended $register] ? $register : ""}
}

# worst slack of one side into a group's data pins
proc slack_into {cells side} {
  set pins [get_pins -of_objects $cells -filter "direction == input && name != CLK && name != SI && name != SE && name != clk"]
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -to $pins] 0]
  expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}
}

# A scheduled sink is a port register when a timed path joins it to a port.
proc at_port {pin} {
  set cell [$pin instance]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  expr {[llength [find_timing_paths -from [all_inputs] -to $inputs]]
    + [llength [find_timing_paths -from $cell -to [all_outputs]]] > 0}
}

puts "corner $::env(CORNER), layout $::env(CHECK_DEF)"
foreach clock {clk_core clk_cfg clk_cap} {
  set times {}
  set members {}
  set first {}
  set last {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set time [arrival $pin]
    if {$time eq ""} continue
    dict lappend times [group_of $pin] $time
    dict lappend members [group_of $pin] [$pin instance]
    if {[group_of $pin] eq ""} {
      if {$first eq "" || $time < [lindex $first 0]} { set first [list $time [get_full_name $pin]] }
      if {$last eq "" || $time > [lindex $last 0]} { set last [list $time [get_full_name $pin]] }
    }
    if {[group_of $pin] ne "" && [at_port $pin]} {
      figure "$clock scheduled port register" [get_full_name $pin] 0
    }
  }
  set all [concat {*}[dict values $times]]
  set plain [dict get $times ""]
  set latest [tcl::mathfunc::max {*}$all]
  set earliest [tcl::mathfunc::min {*}$plain]
  set mean [expr {[tcl::mathop::+ {*}$plain] / [llength $plain]}]
  set skew [expr {[tcl::mathfunc::max {*}$plain] - $earliest}]
  figure "$clock insertion delay (ps)" [format "%.1f, at most %.0f" $latest $insertion_limit] \
    [expr {$latest <= $insertion_limit}]
  figure "$clock unscheduled skew (ps)" [format "%.1f over %d sinks" $skew [llength $plain]] \
    [expr {$skew <= $skew_limit}]
  figure "$clock mean unscheduled arrival (ps)" [format %.1f $mean] 1
  puts [format "  earliest %.1f %s" {*}$first]
  puts [format "  latest   %.1f %s" {*}$last]
  # Each group's offset against its intent, and the hold and setup slack
  # of the paths into it, which a late group takes hold from and gives
  # setup to.
  dict for {group list} $times {
    if {$group eq ""} continue
    set achieved [expr {[tcl::mathop::+ {*}$list] / [llength $list] - $mean}]
    set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
    figure "$clock $group offset (ps)" \
      [format "%.1f for %.0f, spread %.1f" $achieved [dict get $intended $group] $spread] \
      [expr {abs($achieved) <= $offset_limit}]
    set hold [slack_into [dict get $members $group] min]
    figure "  hold slack into it (ps)" $hold [expr {$hold ne "none" && $hold >= 0}]
    set setup [slack_into [dict get $members $group] max]
    figure "  setup slack into it (ps)" $setup [expr {$setup ne "none" && $setup >= 0}]
  }
  dict for {group offset} $intended {
    if {![dict exists $times $group] && ($clock eq "clk_core")} {
      figure "$clock $group offset (ps)" "no sink found for $offset" 0
    }
  }
}

if {$misses} {
  puts "clock report: $misses misses"
  exit 1
}
puts "clock report: all within target"
