# global placement and scan stitching

source $::env(FLOW_DIR)/setup.tcl
# a build with spare cells starts from the stage that fixed them
load_stage [expr {[info exists ::grade(spares_stage)] ? "spares" : "scan"}]

global_placement -timing_driven -routability_driven -density $::grade(density)

source $::env(FLOW_DIR)/scan_stitch.tcl

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/global_paths.rpt
report_wns > $::env(REPORTS_DIR)/global_wns.rpt
report_tns >> $::env(REPORTS_DIR)/global_wns.rpt

# Unconstrained endpoints, other than the chain heads behind the false path
# from scan_in, and cells off the supply nets stop the flow.
with_output_to_variable setup_report { check_setup -verbose }
set report [open $::env(REPORTS_DIR)/global_check_setup.rpt w]
puts $report $setup_report
close $report
set unconstrained {}
set listing 0
foreach line [split $setup_report \n] {
  if {[string match "Warning:*" $line]} { set listing [string match "*unconstrained endpoints*" $line] }
  if {$listing && [string match " *" $line] && ![string match */SI [string trim $line]]} {
    lappend unconstrained [string trim $line]
  }
}
if {[llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}

set off_supply {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { lappend off_supply [$iterm getName] }
  }
}
if {[llength $off_supply]} {
  error "[llength $off_supply] supply pins off VDD and VSS, such as [lindex $off_supply 0]"
}

save_stage global
write_verilog $::env(RESULTS_DIR)/global.v
