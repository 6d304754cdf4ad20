# electrical repair and detailed placement

source $::env(FLOW_DIR)/setup.tcl
load_stage global

# scan_en, the resets and the other wide nets get their buffer trees here
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing at SS with ideal clocks
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/placed_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/placed_hold.rpt
report_wns -digits 1 > $reports/placed_summary.rpt
report_tns -digits 1 >> $reports/placed_summary.rpt
report_worst_slack -min -digits 1 >> $reports/placed_summary.rpt
report_design_area >> $reports/placed_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_drv.rpt

# worst setup path of each unit, named by the instances of its endpoint
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [get_property $path endpoint]]
  lassign [split $endpoint ./] unit inner
  if {![string match u_* $unit]} {
    set unit top
  } elseif {[string match u_* $inner]} {
    append unit . $inner
  }
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] $endpoint]
  }
}
set out [open $reports/placed_units.rpt w]
puts $out [format "%-24s %9s  %s" unit "slack ps" "start -> end"]
dict for {unit entry} $worst {
  lassign $entry slack start end
  puts $out [format "%-24s %9.1f  %s -> %s" $unit $slack $start $end]
}
close $out

save_stage placed
write_verilog $::env(RESULTS_DIR)/placed.v
