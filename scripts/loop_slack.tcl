# worst setup and hold slack of the loops and the SRAM paths at one corner
# CHECK_DEF=final.def CORNER=slow SPEF=final.spef SDC=func.sdc

if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
  puts "loop slack: no SPEF, and the loops are measured on extracted parasitics only"
  exit 1
}
source [file dirname [info script]]/corner.tcl

set misses 0

proc figure {name value verdict} {
  puts [format "%-40s %-44s %s" $name $value [expr {$verdict ? "ok" : "MISS"}]]
  if {!$verdict} { incr ::misses }
}

# registers by the RTL's names, one pattern list per group
set phase_loop {
  u_carrier.u_derot.*
  u_carrier.u_phase_loop.u_re* u_carrier.u_phase_loop.u_im* u_carrier.u_phase_loop.*_u_q*
  u_carrier.u_phase_loop.v_*_q* u_carrier.u_phase_loop.*_v_q*
  u_carrier.u_phase_loop.e*_q* u_carrier.u_phase_loop.b*_q* u_carrier.u_phase_loop.*_c_q*
  u_carrier.u_phase_loop.prop_q* u_carrier.u_phase_loop.integral_q*
  u_carrier.u_phase_loop.phase* u_carrier.u_phase_loop.freq*
}
set accumulator {u_carrier.u_phase_loop.phase* u_carrier.u_phase_loop.freq*}
set taps {u_carrier.u_eq.acc_re_q* u_carrier.u_eq.acc_im_q*}
set tap_return {}
foreach name {acc filter sum y square modulus2_q distance_q ring error scaled update delta} {
  lappend tap_return u_carrier.u_eq.${name}*
}

# The derotator's first stage takes the equalizer output.
set groups [list \
  "phase accumulator" $accumulator $accumulator \
  "phase loop" $phase_loop $phase_loop \
  "tap accumulators" $taps $taps \
  "tap update return" $tap_return [concat $tap_return {u_carrier.u_derot.y_re_a_q* u_carrier.u_derot.y_im_a_q*}]]

# The wide-word derivative has six 256x128 banks in place of twelve 256x64.
set frame_buffer [expr {[llength [get_cells -quiet u_capture.gen_bank*.u_ram.u_macro -filter "ref_name == fakeram_256x128"]]
  ? {fakeram_256x128 u_capture.gen_bank*.u_ram.u_macro 6} : {fakeram_256x64 u_capture.gen_bank*.u_ram.u_macro 12}}]
set memories [list "frame buffer" {*}$frame_buffer]
lappend memories {*}{
  "capture FIFO" fakeregfile_64x64 u_capture.u_fifo_ram.u_macro 1
  "context RAM" fakeram7_128x64 u_ctx_store.u_ram.u_macro 1
  "symbol RAMs" fakeram7_256x32 u_sym_store.g_bank*.u_ram.u_macro 2
}

# Every pattern must match, so that a renamed register stops the report.
proc cells_of {patterns} {
  set found {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} { lappend ::unmatched $pattern }
    foreach cell $cells { dict set found [get_full_name $cell] $cell }
  }
  return [dict values $found]
}

# Only data pins end a path here. A scan input would report the chain
# neighbour's hold check, which shift mode covers.
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {CLK SE SI clk wclk rclk}} { lappend pins $pin }
    }
  }
  return $pins
}

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
  if {![llength $paths]} { return {} }
  set path [lindex $paths 0]
  return [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc report_group {name count setup hold} {
  foreach side {setup hold} result [list $setup $hold] {
    if {![llength $result]} {
      figure "$name $side (ps)" "no timed path" 0
      continue
    }
    lassign $result slack from to
    figure "$name $side (ps)" [format "%.1f, %d %s" $slack $count [expr {$count == 1 ? "cell" : "cells"}]] \
      [expr {$slack >= 0}]
    puts "  from $from"
    puts "  to   $to"
  }
}

puts "loop slack at $::env(CORNER), layout $::env(CHECK_DEF)"

# parasitics
# A driver left without parasitics must have no loads, so that a SPEF of
# another layout stops the report. Unused adder outputs are the usual ones.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
set listed 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  incr listed
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    incr bare
  }
}
figure "loaded drivers without parasitics" "$bare of $listed unannotated" \
  [expr {$bare == 0 && [regexp {Found \d+ unannotated drivers} $annotation]}]

# loops
foreach {name from_patterns to_patterns} $groups {
  set unmatched {}
  set from [cells_of $from_patterns]
  set to [cells_of $to_patterns]
  if {[llength $unmatched]} {
    figure $name "matches no register: [lindex $unmatched 0]" 0
    continue
  }
  set ends [data_pins $to]
  report_group $name [llength [lsort -unique [concat $from $to]]] \
    [worst max -from $from -to $ends] [worst min -from $from -to $ends]
}

# SRAM paths
foreach {name master pattern expected} $memories {
  set cells [get_cells -quiet $pattern]
  set masters [lsort -unique [lmap cell $cells { get_property $cell ref_name }]]
  if {[llength $cells] != $expected || $masters ne $master} {
    figure "$name ($master)" "[llength $cells] of $expected, masters $masters" 0
    continue
  }
  set pins [data_pins $cells]
  report_group "into $name" [llength $cells] [worst max -to $pins] [worst min -to $pins]
  report_group "out of $name" [llength $cells] [worst max -from $cells] [worst min -from $cells]
}

if {$misses} {
  puts "loop slack: $misses misses"
  exit 1
}
puts "loop slack: every group timed and met"
