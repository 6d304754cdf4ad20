# hold-buffer area over standard-cell area, CHECK_DEF=final.def openroad -exit hold_share.tcl
# Hold repair names its buffers hold<N>. Standard cells count with taps,
# without fill or decap.

source [file dirname [info script]]/layout.tcl

set cells 0.0
set hold 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $master]} continue
  set area [area_of $master]
  set cells [expr {$cells + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold [expr {$hold + $area}]
    incr count
  }
}
set share [expr {100.0 * $hold / $cells}]
puts [format "hold buffers %d, %.1f um2 of %.1f um2 standard cells: %.2f%%, under 10" \
  $count $hold $cells $share]
if {$share >= 10.0} {
  puts "hold share: MISS"
  exit 1
}
puts "hold share: ok"
