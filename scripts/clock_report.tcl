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
# The clock tree stage writes the frame-buffer lead that it chose from the
# placed timing. Every other sink is unscheduled.
set intent [open $::env(SCHEDULE)]
set intended {}
foreach line [split [read $intent] \n] {
  if {[regexp {^(\S+) lead ([0-9.]+)} $line -> group lead]} { dict set intended $group [expr {-$lead}] }
}
close $intent
if {![dict exists $intended frame_buffer]} { error "no frame-buffer lead in $::env(SCHEDULE)" }

proc group_of {pin} {
  set cell [get_property [$pin instance] ref_name]
  expr {$cell eq "fakeram_256x64" ? "frame_buffer" : ""}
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
  set first {}
  set last {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set time [arrival $pin]
    if {$time eq ""} continue
    dict lappend times [group_of $pin] $time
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
  dict for {group list} $times {
    if {$group eq ""} continue
    set achieved [expr {[tcl::mathop::+ {*}$list] / [llength $list] - $mean}]
    set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
    figure "$clock $group offset (ps)" \
      [format "%.1f for %.0f, spread %.1f" $achieved [dict get $intended $group] $spread] \
      [expr {abs($achieved) <= $offset_limit}]
  }
}

if {$misses} {
  puts "clock report: $misses misses"
  exit 1
}
puts "clock report: all within target"
