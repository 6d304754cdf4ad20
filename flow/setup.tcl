# libraries and constraints for every stage

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# slow corner
foreach vt {LVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

proc load_stage {name} {
  if {$name eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design acq
  } else {
    read_db $::env(RESULTS_DIR)/$name.odb
  }

  # a constraint that matches nothing stops the flow
  with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|does nothing|no valid objects).*$} $messages unmatched]} {
    error "constraint matches nothing: $unmatched"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}
  if {$name ne "netlist"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}
