# global routing, repair on routed estimates and antennas

set timing_modes 1
set clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage cts

set reports $::env(REPORTS_DIR)

# clk_core trunk on M6 and M7
set trunk [clock_trunk clk_core]
keep_on_layers [get_nets $trunk] M6-M7
puts "clk_core trunk: [llength $trunk] nets on M6-M7"

set_wire_rc -clock -layer M5
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints

# frame-buffer lead on routed estimates
# The clock tree stage sets the lead on placement estimates, which read the
# group's long net faster than extraction does. Global-route estimates come
# within a few picoseconds of extraction, and err early, so the group is
# trimmed here to lead by no more than the intended lead and by at most
# 15 ps less, 5 ps of slack allowed: a size step of its buffer, or a BUFx4
# more ahead of it, at a time.
set intent [open $reports/schedule_intent.rpt]
regexp -line {^frame_buffer lead ([0-9.]+)} [read $intent] -> lead
close $intent

proc late_arrival {pin} {
  # report_arrival prints past with_output_to_variable in plain OpenROAD
  sta::redirect_string_begin
  report_arrival -scene func_slow -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return $late }
  return ""
}

proc frame_buffer_offset {} {
  set group {}
  set others {}
  foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
    set time [late_arrival $pin]
    if {$time eq ""} continue
    if {[get_property [$pin instance] ref_name] eq $::fb_macro} {
      lappend group $time
    } else {
      lappend others $time
    }
  }
  expr {[tcl::mathop::+ {*}$group] / [llength $group] - [tcl::mathop::+ {*}$others] / [llength $others]}
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
foreach inst [$block getInsts] {
  if {[string match frame_buffer_clock* [$inst getName]]} { set group_buffer $inst }
}
# A size that was tried once is not tried again. Where the sizes step over
# the window, a trim buffer goes ahead of the group buffer, or the group
# keeps whichever size missed the window by less.
proc window_miss {offset} {
  if {$offset < -$::lead - 5} { return [expr {-$::lead - 5 - $offset}] }
  if {$offset > -$::lead + 15} { return [expr {$offset + $::lead - 15}] }
  return 0
}
set trims 0
set tried {}
for {set step 0} {$step < 8} {incr step} {
  set offset [frame_buffer_offset]
  puts [format "frame-buffer offset on global routes: %.1f ps" $offset]
  if {[window_miss $offset] == 0} break
  set size [lsearch $sizes [[$group_buffer getMaster] getName]]
  dict set tried $size,$trims $offset
  set smaller [expr {$size - 1}],$trims
  set larger [expr {$size + 1}],$trims
  if {$offset > -$lead + 15 && [dict exists $tried $larger]} {
    if {[window_miss [dict get $tried $larger]] < [window_miss $offset]} {
      global_route -start_incremental
      $group_buffer setDoNotTouch 0
      $group_buffer swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
      $group_buffer setDoNotTouch 1
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
    }
    break
  }
  global_route -start_incremental
  $group_buffer setDoNotTouch 0
  if {$offset < -$lead && $size > 0 && ![dict exists $tried $smaller]} {
    $group_buffer swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size - 1}]]]
  } elseif {$offset < -$lead} {
    incr trims
    set box [$group_buffer getBBox]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
      -load_pins [get_pins [[$group_buffer findITerm A] getName]] \
      -location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]] \
      -buffer_name group_trim_$trims -net_name group_trim_$trims
    set_dont_touch [get_cells group_trim_$trims*]
  } elseif {$size < [llength $sizes] - 1} {
    $group_buffer swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
  } else {
    $group_buffer setDoNotTouch 1
    global_route -end_incremental
    break
  }
  $group_buffer setDoNotTouch 1
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set schedule [open $reports/schedule_intent.rpt a]
puts $schedule [format "frame_buffer on global routes: offset %.1f ps, group buffer %s, %d trim buffers" \
  [frame_buffer_offset] [[$group_buffer getMaster] getName] $trims]
close $schedule

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::grade(route_setup_margin)
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

repair_antennas -ratio_margin 10
check_antennas -report_file $reports/antenna_global.rpt

# reports
estimate_parasitics -global_routing
set summary [open $reports/global_route_summary.rpt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -scene $scene -path_delay $side -sort_by_slack] 0]
    puts $summary [format "%s %s worst slack %.1f" $scene $side [get_property $path slack]]
    report_checks -scene $scene -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded \
      -digits 1 > $reports/global_route_${side}_$scene.rpt
  }
}
foreach side {max min} {
  with_output_to_variable text { report_tns -$side -digits 1 }
  puts $summary [string trim $text]
}
close $summary
report_design_area >> $reports/global_route_summary.rpt

save_stage routed_global
