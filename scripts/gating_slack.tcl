# worst setup and hold slack at the enables of the clock gates, one corner
# and one mode: CHECK_DEF=final.def CORNER=slow SPEF=final.spef SDC=func.sdc

if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
  puts "gating slack: no SPEF, and the checks are measured on extracted parasitics only"
  exit 1
}
source [file dirname [info script]]/corner.tcl

set block [ord::get_db_block]
set enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend enables [get_pins [$inst getName]/ENA]
  }
}
puts "gating slack at $::env(CORNER), [file tail $::env(SDC)], layout $::env(CHECK_DEF), [llength $enables] gates"
set misses 0
if {![llength $enables]} {
  puts "gating slack: no clock gate found"
  exit 1
}
foreach side {max min} name {setup hold} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -to $enables] 0]
  if {$path eq ""} {
    puts [format "%-24s %-12s MISS" "$name (ps)" "no timed path"]
    incr misses
    continue
  }
  set slack [get_property $path slack]
  puts [format "%-24s %-12.1f %s" "$name (ps)" $slack [expr {$slack >= 0 ? "ok" : "MISS"}]]
  puts "  from [get_full_name [get_property $path startpoint]]"
  puts "  to   [get_full_name [get_property $path endpoint]]"
  if {$slack < 0} { incr misses }
}
if {$misses} {
  puts "gating slack: $misses misses"
  exit 1
}
puts "gating slack: every gate's enable is timed and met"
