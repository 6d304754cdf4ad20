# Functional ECO on the routed database of the release
#
# The edits come from flow/eco_plan.py: new cells for the cones of the
# changed registers and ports, the changed pins moved onto them, the gates
# that died removed, new flops put into their scan chains. Every start cell
# is locked while the new cells find free sites beside their loads and the
# touched nets are routed. Timing is repaired on extracted parasitics only
# where something fails, then the design is filled and the views written.

set timing_modes 1
set clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(ECO_HOOKS)

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set scenes {func_slow func_fast shift_slow shift_fast}

# the release's routed database
set ::env(RESULTS_DIR) $::env(ECO_START_DIR)
load_stage final
set ::env(RESULTS_DIR) $results

set db [ord::get_db]
set block [ord::get_db_block]

# Names of escaped identifiers keep their brackets escaped in the database.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} { error "ECO: no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} { error "ECO: no net $name" }
  return $net
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "ECO: net $name exists" }
  odb::dbNet_create $::block $name
}

proc eco_cell {name master} {
  set lib_cell [$::db findMaster $master]
  if {$lib_cell eq "NULL"} { error "ECO: no cell $master" }
  if {[$::block findInst $name] ne "NULL"} { error "ECO: instance $name exists" }
  lappend ::added $name
  odb::dbInst_create $::block $lib_cell $name
}

proc eco_connect {inst pin net} {
  set iterm [[find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: no pin $inst/$pin" }
  $iterm connect [find_net $net]
}

proc eco_disconnect {inst pin} {
  set iterm [[find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: no pin $inst/$pin" }
  $iterm disconnect
}

# A removed gate's output net goes with it when nothing else is on it.
proc eco_remove {inst} {
  set cell [find_inst $inst]
  set nets {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  lappend ::removed $inst
  odb::dbInst_destroy $cell
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc eco_place {inst x y} {
  set cell [find_inst $inst]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

proc worst {scene side} {
  set path [lindex [find_timing_paths -scene $scene -path_delay $side -sort_by_slack] 0]
  return [get_property $path slack]
}

proc timing_summary {title} {
  set text "$title\n"
  foreach scene $::scenes {
    foreach side {max min} {
      append text [format "  %-12s %s %.1f\n" $scene $side [worst $scene $side]]
    }
  }
  append text [format "  slew %d capacitance %d fanout %d\n" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  return $text
}

proc failing {} {
  foreach scene $::scenes {
    foreach side {max min} {
      if {[worst $scene $side] < 0} { return 1 }
    }
  }
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count] > 0}]
}

proc extracted_timing {} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::env(RESULTS_DIR)/final.spef
  read_spef $::env(RESULTS_DIR)/final.spef
  read_constraints
}

extracted_timing
set log [open $reports/eco_function.rpt w]
puts $log [timing_summary "release database"]

# the edits
set added {}
set removed {}
open_edits
source $::env(ECO_EDITS)
puts $log "edits: [llength $added] cells added, [llength $removed] removed"

# Start cells are locked; fillers may give way to the new cells.
set new_cells [dict create]
foreach name $added { dict set new_cells $name 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} continue
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
set routed [place_and_route_edits]
puts $log "placed and routed: $routed"
foreach inst $locked { $inst setPlacementStatus PLACED }

extracted_timing
puts $log [timing_summary "after the edits, extracted"]

# repair only where something fails
if {[failing]} {
  set cells_before [llength [get_cells *]]
  repair_on_routes -setup_margin 25 -hold_margin 2
  extracted_timing
  puts $log [timing_summary [format "after the repair (%d cells added)" \
    [expr {[llength [get_cells *]] - $cells_before}]]]
} else {
  puts $log "nothing fails, so no repair was made"
}
set markers [finish_routing]
puts $log "router markers $markers"
close $log

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
set wiring_faults [wiring_faults]
check_antennas -report_file $reports/antenna.rpt

save_stage final
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_pg.v

extracted_timing
set summary [open $reports/final_summary.rpt w]
puts $summary "router markers $markers, wiring faults $wiring_faults"
foreach scene $scenes {
  foreach side {max min} {
    puts $summary [format "%s %s worst slack %.1f" $scene $side [worst $scene $side]]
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
