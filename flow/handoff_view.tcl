# timing view of the routed block at one corner

# Each corner gets a session of its own. With SS and FF loaded together,
# the FF model took the SS minimum periods.
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# the flow's libraries at this corner
foreach vt {LVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(RESULTS_DIR)/final.odb
read_spef $::env(RESULTS_DIR)/final.spef

# functional constraints, without the input driver
# The top drives the inputs with its own cells, so the model must not count
# the driving cell of the block's SDC.
set clock_tree_built 1
read_sdc $handoff/func_view.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name acq_$corner $handoff/acq_$corner.lib

# The views are committed and compared with each rebuild, so the writer's
# own comment lines, which carry its version, give way to a fixed header.
set file [open $handoff/acq_$corner.lib]
set text [read $file]
close $file
regsub {^(/\*[^\n]*\*/\n)+} $text {} text
set file [open $handoff/acq_$corner.lib w]
puts -nonewline $file "/* acq timing view at $corner, written by flow/handoff_view.tcl (make handoff) from the routed database */\n$text"
close $file
