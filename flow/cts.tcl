# clock trees, skew schedule and timing repair

set timing_modes 1
source $::env(FLOW_DIR)/setup.tcl
load_stage placed

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set units [expr {double([$block getDbUnitsPerMicron])}]

# arrival of a clock's rising edge at a pin, midway between early and late
proc arrival {pin {scene func_slow}} {
  # report_arrival prints past with_output_to_variable in plain OpenROAD
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# mean arrival at a clock's registers, macros, clock gates and late
# groups left out
proc mean_arrival {clock {scene func_slow}} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {[dict exists $::late_cells [get_full_name $cell]]} continue
    set time [arrival $pin $scene]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  expr {$sum / $count}
}

# port buffers
# Every port that switches gets a buffer of its own, so that no port meets
# logic directly. Clock ports and the test ports held by case analysis are
# left out.
buffer_ports -inputs -outputs
detailed_placement

# frame-buffer lead
# The lead buys read time and takes the macros' 50 ps input hold off the
# hold buffers, but every picosecond of it comes off the address, data and
# enable paths into the macros. It is the setup slack into the banks at
# placement, less 40 ps for the tree and the wires, in steps of 5 ps, and
# at most the grade's largest lead (60 ps at 1.0625 GHz).
estimate_parasitics -placement
set banks [get_cells -hierarchical * -filter "ref_name == $::fb_macro"]
set into_banks [find_timing_paths -path_delay max -sort_by_slack \
  -to [get_pins -of_objects $banks -filter "direction == input"]]
set out_of_banks [find_timing_paths -path_delay max -sort_by_slack -from $banks]
set slack_in [get_property [lindex $into_banks 0] slack]
set slack_out [get_property [lindex $out_of_banks 0] slack]
set lead [expr {max(0, min($::grade(lead_max), 5 * int(($slack_in - 40) / 5)))}]
set schedule [open $reports/schedule_intent.rpt w]
puts $schedule [format "placed setup slack into the banks %.1f ps, out of them %.1f ps" $slack_in $slack_out]
puts $schedule "frame_buffer lead $lead"

# late sink groups
# A register of the grade's late units whose placed setup slack in is under
# late_need, while its paths out have more, is clocked later by half the
# difference, in 5 ps steps and at most late_max. A register that captures
# its own value within a cycle (an accumulator) gains nothing from skew, and
# port registers and synchronizers must keep the mean, so these are left
# out; a register's own feedback through its enable mux does not count.
# The offsets are then tried on the placed timing as latencies at the
# groups' clock pins: a group whose paths out fall under late_need is cut
# back by 5 ps, until no group changes. Delay buffers on the built tree
# then give the offsets that stand.
proc register_of {name} {
  regsub {(\[[0-9]+\])*\$_[A-Za-z0-9_]+$} $name {} name
  return $name
}
set late_cells {}
set late {}
set late_registers {}
foreach cell [all_registers -edge_triggered] {
  if {[get_property $cell is_macro]} continue
  dict lappend late_registers [register_of [get_full_name $cell]] $cell
}
proc worst_slack {paths} {
  if {![llength $paths]} { return "" }
  get_property [lindex $paths 0] slack
}
# data pins of registers: D only, since each scan input joins the chain
proc data_pins {cells} {
  get_pins -of_objects $cells -filter "name == D"
}
# worst setup slack into a register from other registers and ports, and
# out of it
proc group_slacks {cells register} {
  set pins [data_pins $cells]
  set slack_in ""
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 50 \
      -unique_paths_to_endpoint -to $pins] {
    set start [get_full_name [get_property $path startpoint]]
    if {[string first / $start] >= 0 \
        && [register_of [string range $start 0 [expr {[string last / $start] - 1}]]] eq $register} continue
    set slack_in [get_property $path slack]
    break
  }
  list $slack_in [worst_slack [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -from $cells]]
}
if {[llength $::grade(late_units)]} {
  set seen {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::grade(late_need) -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $end] < 0} continue
    set register [register_of [string range $end 0 [expr {[string last / $end] - 1}]]]
    if {[dict exists $seen $register] || ![dict exists $late_registers $register]} continue
    dict set seen $register 1
    set in_unit 0
    foreach unit $::grade(late_units) { if {[string match $unit.* $register]} { set in_unit 1 } }
    if {!$in_unit || [regexp {sync_stage|rsync_stage} $register]} continue
    set cells [dict get $late_registers $register]
    set pins [data_pins $cells]
    set worst_start [get_full_name [get_property $path startpoint]]
    if {[string first / $worst_start] >= 0 && [register_of [string range $worst_start 0 \
        [expr {[string last / $worst_start] - 1}]]] eq $register} {
      puts $schedule "late $register: its worst path in starts at itself, no skew"
      continue
    }
    if {[llength [find_timing_paths -path_delay max -from [all_inputs] -to $pins]]
        || [llength [find_timing_paths -path_delay max -from $cells -to [all_outputs]]]} {
      puts $schedule "late $register: port register, no skew"
      continue
    }
    lassign [group_slacks $cells $register] slack_in slack_out
    if {$slack_in eq "" || $slack_out eq ""} continue
    set offset [expr {5 * int(min($::grade(late_max), ($slack_out - $slack_in) / 2.0) / 5)}]
    if {$offset < 5} {
      puts $schedule [format "late %s: in %.1f ps, out %.1f ps, no room" $register $slack_in $slack_out]
      continue
    }
    dict set late $register [list $offset $slack_in $slack_out]
  }
  # the offsets on the placed timing
  for {set round 0} {$round < 8} {incr round} {
    dict for {register entry} $late {
      set clock_pins [get_pins -of_objects [dict get $late_registers $register] -filter "name == CLK"]
      set_clock_latency [lindex $entry 0] $clock_pins
    }
    set changed 0
    dict for {register entry} $late {
      lassign [group_slacks [dict get $late_registers $register] $register] now_in now_out
      if {$now_out < $::grade(late_need) && [lindex $entry 0] >= 5} {
        dict set late $register [lreplace $entry 0 0 [expr {[lindex $entry 0] - 5}]]
        incr changed
      }
    }
    if {!$changed} break
  }
  with_output_to_variable text { report_wns -digits 1; report_tns -digits 1 }
  puts $schedule "placed with the schedule: [string map {\n {, }} [string trim $text]]"
  dict for {register entry} $late {
    lassign $entry offset slack_in slack_out
    set cells [dict get $late_registers $register]
    lassign [group_slacks $cells $register] now_in now_out
    unset_clock_latency [get_pins -of_objects $cells -filter "name == CLK"]
    if {$offset < 5} {
      dict unset late $register
      puts $schedule [format "late %s: in %.1f ps, out %.1f ps, cut back to nothing" $register $slack_in $slack_out]
      continue
    }
    foreach cell $cells { dict set late_cells [get_full_name $cell] $register }
    puts $schedule [format "late %s offset %d in %.1f out %.1f, with the schedule in %.1f out %.1f, %d registers" \
      $register $offset $slack_in $slack_out $now_in $now_out [llength $cells]]
  }
}

# macro clock pins off the tree
# The tree builder would put the macros on a tree of their own. They are
# hung from the register tree after it is built instead. A macro behind a
# clock gate of its own is hung by the gate's clock pin, and the gate is
# moved beside the macro's clock pin first; its arrival still counts at the
# macro.
set macro_pins {}
set moved_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      # The gate drives the macro's 25 fF clock pin, which is beyond the
      # kit's smallest gate.
      $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
      set box [$iterm getBBox]
      $gate setLocation [expr {int([$box xMin] - 2 * $units)}] [expr {int([$box yMin] - $units / 2)}]
      set gate_clock [$gate findITerm CLK]
      lappend macro_pins [list $gate CLK [[$gate_clock getNet] getName] [$iterm getName] [[$inst getMaster] getName]]
      $gate_clock disconnect
      incr moved_gates
      continue
    }
    lappend macro_pins [list $inst [[$iterm getMTerm] getName] [[$iterm getNet] getName] [$iterm getName] \
      [[$inst getMaster] getName]]
    $iterm disconnect
  }
}
if {$moved_gates} {
  detailed_placement
}

# trees
# Clock wires are estimated on M5, whose resistance is a third of the
# platform's clock default.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers {*}[tree_options]
estimate_parasitics -placement

# clock network of one clock, as {net level} pairs from its port down,
# through buffers and inverters only
proc tree_nets {clock} {
  set block [ord::get_db_block]
  set found {}
  set front [list [$block findNet $clock]]
  set level 0
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend found [list $net $level]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set front $next
    incr level
  }
  return $found
}

# trunk of clk_core
set trunk [clock_trunk clk_core]
keep_on_layers [get_nets $trunk] M6-M7
puts "clk_core trunk: [llength $trunk] nets on M6-M7"

# late groups on the built tree
# Each group's clock pins, leaf net by leaf net, get a chain of BUFx4 cells
# beside them while their mean arrival is over 8 ps (about half a buffer)
# short of the mean register arrival plus the group's offset.
proc pins_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [arrival [get_pins $pin]]}] }
  expr {$sum / [llength $pins]}
}
set late_buffers 0
if {[dict size $late]} {
  estimate_parasitics -placement
  set mean_core [mean_arrival clk_core]
  dict for {register entry} $late {
    set target [expr {$mean_core + [lindex $entry 0]}]
    set by_net {}
    foreach cell [dict get $late_registers $register] {
      set iterm [$block findITerm [get_full_name [get_pins -of_objects $cell -filter "name == CLK"]]]
      dict lappend by_net [[$iterm getNet] getName] [$iterm getName]
    }
    dict for {net pins} $by_net {
      set x 0.0
      set y 0.0
      foreach pin $pins {
        set box [[[$block findITerm $pin] getInst] getBBox]
        set x [expr {$x + [$box xMin] / $units / [llength $pins]}]
        set y [expr {$y + [$box yMin] / $units / [llength $pins]}]
      }
      for {set step 0} {$step < 8} {incr step} {
        if {[pins_arrival $pins] >= $target - 8} break
        incr late_buffers
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pins] -location [list $x $y] \
          -buffer_name late_delay_$late_buffers -net_name late_delay_$late_buffers
        estimate_parasitics -placement
      }
    }
  }
  puts $schedule "late groups: $late_buffers delay buffers"
}

# macro groups
# A group's target is the mean register arrival of its clock. The frame
# buffer aims 10 ps inside its lead, because the placement estimate reads
# the group's long net about 10 ps faster than extraction does.
set mean_core [mean_arrival clk_core]
set mean_cap [mean_arrival clk_cap]
puts $schedule [format "mean register arrival clk_core %.1f ps, clk_cap %.1f ps" $mean_core $mean_cap]

proc pin_location {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

# tree nets of a clock as {net x y arrival}, located at their drivers
proc candidates {clock} {
  set found {}
  foreach entry [tree_nets $clock] {
    set net [lindex $entry 0]
    if {[regexp {^(hang_|frame_buffer_clock|group_delay_|macro_delay_|late_delay_)} [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set where [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
      set pin [get_ports [$net getName]]
    } else {
      set where [$driver getBBox]
      set pin [get_pins [$driver getName]]
    }
    set x [expr {([$where xMin] + [$where xMax]) / 2.0 / $::units}]
    set y [expr {([$where yMin] + [$where yMax]) / 2.0 / $::units}]
    set time [arrival $pin]
    if {$time ne ""} { lappend found [list $net $x $y $time] }
  }
  return $found
}

# tree net whose arrival, plus the wire to x y, comes nearest the wanted
# arrival at the buffer's input; nets over 60 um away pay for the distance
proc best_net {nets x y wanted {near 0}} {
  set best ""
  set best_cost 1e9
  foreach entry $nets {
    lassign $entry net nx ny time
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    # A gated macro takes only a tree net within 60 um, never the port's
    # own net, whose load every sink of the clock would pay for.
    if {$near && ($distance > 60 || [llength [$net getBTerms]])} continue
    set cost [expr {abs($time + 0.3 * $distance - $wanted) + ($distance > 60 ? $distance - 60 : 0)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

# Every macro clock pin gets its own BUFx8 beside it. The twelve
# frame-buffer buffers share one group buffer in the channel between
# columns A and B, so the group moves as one.
proc hang {pins name location} {
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $pins] \
    -location $location -buffer_name $name -net_name $name
  [[[[ord::get_db_block] findITerm [lindex $pins 0]] getNet] getFirstOutput] getInst
}

set groups {}
set bank_pins {}
set bank_macro_pins {}
set bank_x 0.0
set bank_y 0.0
foreach entry $macro_pins {
  lassign $entry inst pin clock macro_pin macro
  set iterm [$inst findITerm $pin]
  $iterm connect [$block findNet $clock]
  lassign [pin_location $inst $pin] x y
  set name hang_[string map {. _ \\ {} [ _ ] _} [$inst getName]]_$pin
  if {$macro eq $::fb_macro} {
    lappend bank_pins [$iterm getName]
    lappend bank_macro_pins $macro_pin
    set bank_x [expr {$bank_x + $x / double([llength $banks])}]
    set bank_y [expr {$bank_y + $y / double([llength $banks])}]
    continue
  }
  set target [expr {$clock eq "clk_cap" ? $mean_cap : $mean_core}]
  # A macro's own clock gate is its hang, so it gets no buffer.
  set hung [expr {$pin eq "CLK" ? $inst : [hang [$iterm getName] $name [list [expr {$x + 1.0}] $y]]}]
  dict set groups [$inst getName]/$pin [list $clock $target [list $macro_pin] $hung]
}
set group_buffer [hang $bank_pins frame_buffer_clock [list $bank_x $bank_y]]
foreach pin $bank_pins {
  set iterm [$block findITerm $pin]
  if {[[$iterm getMTerm] getName] eq "CLK"} continue
  lassign [pin_location [$iterm getInst] [[$iterm getMTerm] getName]] x y
  hang $pin hang_[string map {. _ \\ {} [ _ ] _ / _} $pin] [list [expr {$x + 1.0}] $y]
}
dict set groups frame_buffer [list clk_core [expr {$mean_core - $lead + 10}] $bank_macro_pins $group_buffer]

# mean arrival at a group's macro pins
proc group_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [arrival [get_pins $pin]]}] }
  expr {$sum / [llength $pins]}
}

# The single macros move from net to net until each is within 5 ps of the
# mean register arrival. Where no other net comes nearer, an early macro
# gets a BUFx4 ahead of its buffer and a late one a larger buffer. The
# first cell of each hang is its head, which the moves reconnect.
set hang_sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set heads {}
dict for {group entry} $groups {
  dict set heads $group [lindex $entry 3]
}
set delays 0
for {set pass 0} {$pass < 10} {incr pass} {
  estimate_parasitics -placement
  set candidates_of [dict create clk_core [candidates clk_core] clk_cap [candidates clk_cap]]
  set moved 0
  dict for {group entry} $groups {
    if {$group eq "frame_buffer"} continue
    lassign $entry clock target pins buffer
    set miss [expr {[group_arrival $pins] - $target}]
    if {abs($miss) <= 5} continue
    set head [dict get $heads $group]
    set gated [string match ICG* [[$head getMaster] getName]]
    set input [$head findITerm [expr {$gated ? "CLK" : "A"}]]
    set box [$head getBBox]
    set location [list [expr {[$box xMin] / $::units}] [expr {[$box yMin] / $::units}]]
    set net [best_net [dict get $candidates_of $clock] {*}$location \
      [expr {[arrival [get_pins [$input getName]]] - $miss}] [expr {$gated || [string match ICG* [[$buffer getMaster] getName]]}]]
    if {$net eq ""} { set net [$input getNet] }
    if {$net ne [$input getNet]} {
      $input disconnect
      $input connect $net
    } elseif {$miss < -10} {
      incr delays
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$input getName]] \
        -location $location -buffer_name macro_delay_$delays -net_name macro_delay_$delays
      dict set heads $group [[[$input getNet] getFirstOutput] getInst]
    } elseif {$miss > 5 && [set size [lsearch $hang_sizes [[$buffer getMaster] getName]]] >= 0 \
        && $size < [llength $hang_sizes] - 1} {
      $buffer swapMaster [[ord::get_db] findMaster [lindex $hang_sizes [expr {$size + 1}]]]
    } else {
      continue
    }
    incr moved
  }
  if {!$moved} break
}

# The frame-buffer group hangs from the clock port itself, beside the
# array, through a chain of BUFx4 ahead of its group buffer. Each pass adds
# a chain buffer while the group is early by over 10 ps, and sizes the
# group buffer for the rest.
set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
lassign [dict get $groups frame_buffer] clock target pins buffer
set input [$buffer findITerm A]
$input disconnect
$input connect [$block findNet clk_core]
set box [$buffer getBBox]
set location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
set chain 0
set tried {}
for {set pass 0} {$pass < 16} {incr pass} {
  estimate_parasitics -placement
  set miss [expr {[group_arrival $pins] - $target}]
  set size [lsearch $sizes [[$buffer getMaster] getName]]
  if {abs($miss) <= 5 || [dict exists $tried $chain,$size]} break
  dict set tried $chain,$size $miss
  if {$miss < -10 || ($miss < 0 && $size == 0)} {
    incr chain
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$input getName]] \
      -location $location -buffer_name group_delay_$chain -net_name group_delay_$chain
  } elseif {$miss < 0 && $size > 0} {
    $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size - 1}]]]
  } elseif {$miss > 0 && $size < [llength $sizes] - 1} {
    $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
  } else {
    break
  }
}

# Where the sizes step over the target, the group keeps the size that
# misses least without leading by more than the lead.
if {abs($miss) > 5} {
  set best ""
  dict for {key value} $tried {
    lassign [split $key ,] tried_chain tried_size
    if {$tried_chain != $chain || $value < -5} continue
    if {$best eq "" || $value < [dict get $tried $best]} { set best $key }
  }
  if {$best ne ""} {
    $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes [lindex [split $best ,] 1]]]
  }
}
puts $schedule "frame_buffer chain $chain, group buffer [[$buffer getMaster] getName]"
estimate_parasitics -placement
dict for {group entry} $groups {
  lassign $entry clock target pins buffer
  puts $schedule [format "%s target %.1f achieved %.1f" $group $target [group_arrival $pins]]
}
if {[dict size $late]} {
  set mean_now [mean_arrival clk_core]
  dict for {register entry} $late {
    set pins [lmap pin [get_pins -of_objects [dict get $late_registers $register] -filter "name == CLK"] {
      get_full_name $pin
    }]
    puts $schedule [format "%s offset target %d achieved %.1f" $register [lindex $entry 0] \
      [expr {[group_arrival $pins] - $mean_now}]]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(hang_|frame_buffer_clock|group_delay_|macro_delay_|late_delay_)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# clk_cfg against clk_core
# clk_cfg has far fewer registers, so its tree is shorter. Buffers at its
# root delay the whole tree until its mean arrival is within 10 ps of
# clk_core's, as the synchronous paths between the two assume.
set mean_cfg [mean_arrival clk_cfg]
set step 0
while {$mean_cfg < $mean_core - 10 && $step < 20} {
  incr step
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets clk_cfg] \
    -buffer_name cfg_delay_$step -net_name cfg_delay_$step
  estimate_parasitics -placement
  set mean_cfg [mean_arrival clk_cfg]
}
puts $schedule [format "clk_cfg mean arrival %.1f ps after %d root buffers" $mean_cfg $step]
close $schedule

detailed_placement

# repair against the built trees
# The constraints are read again with the tree built, so that the port
# budgets count from each clock's mean register arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::grade(cts_setup_margin)

repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scene $scene -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 1 > $reports/cts_setup_$scene.rpt
  report_checks -scene $scene -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 1 > $reports/cts_hold_$scene.rpt
}
set summary [open $reports/cts_summary.rpt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -scene $scene -path_delay $side -sort_by_slack] 0]
    puts $summary [format "%s %s worst slack %.1f" $scene $side [get_property $path slack]]
  }
}
foreach side {max min} {
  with_output_to_variable text { report_tns -$side -digits 1 }
  puts $summary [string trim $text]
}
close $summary
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -digits 1 >> $reports/cts_latency.rpt
report_design_area >> $reports/cts_summary.rpt

save_stage cts
