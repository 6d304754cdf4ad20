# scan chains by location, sourced after the first global placement

# chains of each clock domain: 0 clk_cap, 1 clk_cfg, 2-15 clk_core
set chain_domains {clk_cap 1 clk_cfg 1 clk_core 14}

proc clock_port_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc centre {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# U-shaped order: north through the west half of the strip, south through
# the east half, so each chain starts and ends near the south edge.
proc strip_order {flops} {
  set by_x [lsort -integer -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  set by_y {apply {{a b} {expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}}
  set west [lsort -command $by_y [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -decreasing -command $by_y [lrange $by_x $half end]]
  return [concat $west $east]
}

set block [ord::get_db_block]
set db [ord::get_db]

# flops by domain
set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port_of $inst]
  if {![dict exists $chain_domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chains"
  }
  dict lappend domain_flops $port $inst
}

# strips and chains
set chain 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain domain length first last"
set scan_mode [port_net $block scan_mode]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set out_gates {}
dict for {domain count} $chain_domains {
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} [dict get $domain_flops $domain]]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set members [strip_order [lrange $flops $first $last]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [net_of $block [$inst findITerm QN] "scan_chain_${chain}_[$inst getId]"]
    }

    # scan_out is 0 while scan_mode is 0
    set out_net [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set old_driver [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach pin [$old_driver getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { incr loads }
        }
        if {$loads == 0} { odb::dbInst_destroy $old_driver }
      }
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm Y] connect $out_net
    lassign [centre [lindex $members end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend out_gates $gate

    puts $report "$chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    incr chain
  }
}
close $report

# scan_mode reaches the 16 output gates spread along the core's edges. A
# grade that sets scan_mode_groups splits them, by x, into that many groups
# of neighbours, each behind a buffer of its own at the group's centre, so
# that no one net spans the edge.
if {[info exists ::grade(scan_mode_groups)]} {
  set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
  set gates [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $out_gates]
  set total [llength $gates]
  set groups $::grade(scan_mode_groups)
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $gates [expr {$group * $total / $groups}] [expr {($group + 1) * $total / $groups - 1}]]
    set net [odb::dbNet_create $block "scan_mode_group_$group"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_mode_buffer_$group"]
    [$buffer findITerm A] connect $scan_mode
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach gate $members {
      set pin [$gate findITerm B]
      $pin disconnect
      $pin connect $net
      lassign [centre $gate] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
}
global_connect
