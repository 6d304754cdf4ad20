# worst setup and hold slack between clk_core and clk_cfg at one corner;
# setup must keep 20 ps for the chip top, and hold CROSS_HOLD ps (0 unless
# set) CHECK_DEF=final.def CORNER=slow SPEF=final.spef SDC=func.sdc

if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
  puts "cross clock: no SPEF, and the paths are measured on extracted parasitics only"
  exit 1
}
source [file dirname [info script]]/corner.tcl

set hold_least [expr {[info exists ::env(CROSS_HOLD)] ? double($::env(CROSS_HOLD)) : 0.0}]
puts "cross clock at $::env(CORNER), layout $::env(CHECK_DEF)"
set misses 0
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
  foreach side {max min} name {setup hold} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 \
      -from [get_clocks $from] -to [get_clocks $to]]
    if {![llength $paths]} {
      puts [format "%-28s %-12s MISS" "$from to $to $name (ps)" "no timed path"]
      incr misses
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    # Setup keeps 20 ps for the chip top's allowance on the clock pins, and
    # hold what the build asks for the same allowance.
    set least [expr {$name eq "setup" ? 20.0 : $hold_least}]
    puts [format "%-28s %-12.1f %s" "$from to $to $name (ps)" $slack \
      [expr {$slack >= $least ? "ok" : "MISS, under $least"}]]
    puts "  from [get_full_name [get_property $path startpoint]]"
    puts "  to   [get_full_name [get_property $path endpoint]]"
    if {$slack < $least} { incr misses }
  }
}
if {$misses} {
  puts "cross clock: $misses misses"
  exit 1
}
puts "cross clock: every path between the two clocks is timed and met, setup with 20 ps and hold with\
  [format %.0f $hold_least] ps to spare"
