# gatesyn script for acq: gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR [EFFORT]

# EFFORT is synthesize's -effort; without it, the default (medium) holds.
lassign $argv file_list sdc_file out_dir effort
set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM
set_thread_count 8

# libraries
# LVT comes first, so it sets the units and supplies flops, clock gates and
# clock buffers. SLVT adds only combinational cells, and the macros come last.
foreach vt {LVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  if {$vt eq "LVT"} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# cell choice
# The smallest drive strengths stay out, as in the kit's own flow, to ease
# routing. Only DFFHQN flops may carry logic, because the layout swaps each
# for its SDFH twin, and DFFHQx4 and the falling-edge flops have no twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers
# Registers keep their RTL names and polarity for the equivalence check, and
# constant or twin registers stay so the netlist pairs with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_cfg_n rst_cap_n}

# design
set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
read_rtl -top acq {*}$files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize {*}[expr {$effort eq "" ? {} : [list -effort $effort]}] -stages $out_dir/stages

# results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/acq.v
