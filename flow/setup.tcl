# libraries, constraints and the grade's settings for every stage

source $::env(FLOW_GRADE)

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32}
# the frame-buffer banks: 256x128 in the wide-word derivative
set ::fb_macro [expr {[info exists ::grade(fb_macro)] ? $::grade(fb_macro) : "fakeram_256x64"}]

# the layout tool's own commands, from tools/
source $::env(LAYOUT_HOOKS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# corners and modes
# The stages from the clock tree on set timing_modes before sourcing this
# file. They time both modes, func and shift, at SS and at FF (0.77 V,
# 0 C), so that hold is repaired at FF and along the scan chains as well.
# The macros have only their typical view, which serves both corners.
set processes [expr {[info exists timing_modes] ? {SS FF} : {SS}}]
set liberty {}
foreach process $processes {
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF} {
      lappend files [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz] 0]
    }
  }
  lappend files $lib_dir/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib
  foreach macro $macros {
    lappend files $lib_dir/$macro.lib
  }
  foreach file $files {
    if {![dict exists $liberty SS] || $file ni [dict get $liberty SS]} { read_liberty $file }
  }
  dict set liberty $process $files
}

proc load_stage {name} {
  if {$name eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design acq
  } else {
    read_db $::env(RESULTS_DIR)/$name.odb
  }
  read_constraints
  if {[info exists ::timing_modes]} {
    foreach mode {func shift} {
      define_scene ${mode}_slow -mode $mode -liberty [dict get $::liberty SS]
      define_scene ${mode}_fast -mode $mode -liberty [dict get $::liberty FF]
    }
    set_mode func
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}
  if {$name ne "netlist"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
}

# a constraint that matches nothing stops the flow
proc read_checked {args} {
  with_output_to_variable messages { read_sdc {*}$args }
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|does nothing|no valid objects).*$} $messages unmatched]} {
    error "constraint matches nothing: $unmatched"
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc read_constraints {} {
  if {![info exists ::timing_modes]} {
    read_checked $::env(SDC_FILE)
    cross_clock_margin
    return
  }
  foreach mode {func shift} file [list $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)] {
    set_mode $mode
    read_checked $file
  }
  set_mode func
  cross_clock_margin
}

# A grade that keeps the top's 20 ps allowance between the clk_cfg and
# clk_core pins in both directions repairs the paths between the two with
# that much more uncertainty than the constraints give (DR-44). It acts on
# the repairs alone, and the sign-off constraints stay as they are.
proc cross_clock_margin {} {
  if {![info exists ::grade(cross_uncertainty)]} return
  lassign $::grade(cross_uncertainty) setup hold
  foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
    set_clock_uncertainty -setup $setup -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold $hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# The nets of a clock's buffer tree that drive only buffers form its trunk.
proc clock_trunk {clock} {
  set trunk {}
  set front [list [[ord::get_db_block] findNet $clock]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set buffers {}
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} { lappend buffers $inst } else { set leaf 1 }
      }
      if {!$leaf && [llength $buffers]} { lappend trunk [$net getName] }
      foreach inst $buffers { lappend next [[$inst findITerm Y] getNet] }
    }
    set front $next
  }
  return $trunk
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}
