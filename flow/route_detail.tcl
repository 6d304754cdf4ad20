# detailed routing, fill and the routed views

set timing_modes 1
set clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage routed_global

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# Signals stay on M2 to M7, since M8 and M9 carry the supply mesh.
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
set markers [finish_routing]
puts "router markers left: $markers"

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
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
read_constraints

set summary [open $reports/final_summary.rpt w]
puts $summary "router markers $markers, wiring faults $wiring_faults"
foreach scene {func_slow func_fast shift_slow shift_fast} {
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
