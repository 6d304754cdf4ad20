# layout at one corner for the measurement scripts
# CHECK_DEF names the layout, CORNER slow or fast, SPEF its parasitics at
# that corner (else they are estimated from the placement) and SDC the
# constraints.

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz] 0]
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_def $::env(CHECK_DEF)
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
