# abstract and netlist of the routed block

set handoff $::env(HANDOFF_DIR)
source $::env(FLOW_GRADE)
read_db $::env(RESULTS_DIR)/final.odb

# The supply pins are the M9 straps of the power grid, and the signal pins
# stay where the floorplan placed them.
write_abstract_lef $handoff/acq.lef
# A grade may obstruct whole layers but its pins, which the writer does not
# offer without also covering the supply straps on M8 and M9.
if {[llength $::grade(abstract_whole)]} {
  exec python3 $::env(FLOW_DIR)/abstract_whole.py $handoff/acq.lef 0.05 {*}$::grade(abstract_whole)
}

# The abstract is committed and must rebuild byte for byte, so the writer's
# own comment lines, which carry its version, give way to a fixed header.
set file [open $handoff/acq.lef]
set text [read $file]
close $file
regsub {^(#[^\n]*\n)+} $text {} text
set file [open $handoff/acq.lef w]
puts -nonewline $file "# acq abstract, written by flow/handoff.tcl (make handoff) from the routed database\n$text"
close $file

# netlist without fill and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $handoff/acq.v
