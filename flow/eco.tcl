# ECO on the routed database, fill and the routed views

set timing_modes 1
set clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage routed

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set scenes {func_slow func_fast shift_slow shift_fast}

proc extracted_timing {} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::env(RESULTS_DIR)/final.spef
  read_spef $::env(RESULTS_DIR)/final.spef
  read_constraints
}

# worst slack per scene and side, and the limit violations
proc violations {} {
  set found {}
  foreach scene $::scenes {
    foreach side {max min} {
      set path [lindex [find_timing_paths -scene $scene -path_delay $side -sort_by_slack] 0]
      set slack [get_property $path slack]
      dict set found "$scene $side" $slack
    }
  }
  dict set found slew [sta::max_slew_violation_count]
  dict set found capacitance [sta::max_capacitance_violation_count]
  dict set found fanout [sta::max_fanout_violation_count]
  return $found
}

proc failing {found} {
  dict for {key value} $found {
    if {[llength $key] == 2 && $value < 0} { return 1 }
    if {[llength $key] == 1 && $value > 0} { return 1 }
  }
  return 0
}

proc record {file title found} {
  puts $file $title
  dict for {key value} $found {
    puts $file [format "  %-18s %s" $key [expr {[llength $key] == 2 ? [format %.1f $value] : $value}]]
  }
}

# violations left by the router
extracted_timing
set before [violations]
set log [open $reports/eco.rpt w]
record $log "routed, before the ECO" $before

# The repair works on extracted parasitics and routes only the nets it
# touched. It runs only where something fails, so that a clean layout
# leaves this stage unchanged.
if {[failing $before]} {
  report_checks -scene func_slow -path_delay max -group_path_count 20 -sort_by_slack \
    -digits 1 > $reports/eco_before_max.rpt
  report_checks -scene func_fast -path_delay min -group_path_count 20 -sort_by_slack \
    -digits 1 > $reports/eco_before_min.rpt
  set cells_before [llength [get_cells *]]
  repair_on_routes -setup_margin $::grade(eco_setup_margin) -hold_margin 2
  set markers [finish_routing]
  extracted_timing
  set after [violations]
  record $log [format "after the ECO (%d cells added, router markers %d)" \
    [expr {[llength [get_cells *]] - $cells_before}] $markers] $after
} else {
  puts $log "nothing fails, so no repair was made"
  set markers [finish_routing]
}
close $log

# fill
# Plain filler cells only, so that utilization and the cell area stay
# free of decap.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
set wiring_faults [wiring_faults]
check_antennas -report_file $reports/antenna.rpt

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_pg.v

# routed timing at both corners
# ASAP7 has one set of extraction rules, so the same parasitics serve both.
extracted_timing

set summary [open $reports/final_summary.rpt w]
puts $summary "router markers $markers, wiring faults $wiring_faults"
foreach scene $scenes {
  foreach side {max min} {
    set path [lindex [find_timing_paths -scene $scene -path_delay $side -sort_by_slack] 0]
    puts $summary [format "%s %s worst slack %.1f" $scene $side [get_property $path slack]]
    report_checks -scene $scene -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $reports/final_${side}_$scene.rpt
  }
}
foreach side {max min} {
  with_output_to_variable text { report_tns -$side -digits 1 }
  puts $summary [string trim $text]
}
close $summary
report_design_area >> $reports/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
report_clock_latency -digits 1 > $reports/final_latency.rpt
