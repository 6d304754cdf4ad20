# utilization of the routed layout, CHECK_DEF=final.def openroad -exit utilization.tcl
# Standard cells with taps, no fill or decap, plus the macros by their LEF
# outlines, over the core. The outline was sized for 52% from the placed
# netlist at RTL freeze. The routed netlist has the clock trees and hold
# buffers in and repair has resized its cells, so it may lie a point either
# side, and further only if the outline no longer fits the netlist.

source [file dirname [info script]]/layout.tcl

set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [area_of $master]}]
  } elseif {![is_fill $master]} {
    set cells [expr {$cells + [area_of $master]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
# A grade on an outline sized for another (UTILIZATION_TARGET=none) has its
# utilization reported, not held.
# The low-power revision and the wide-word derivative, whose gates, spares
# and added registers fill the outline a little more, are held between 51%
# and 54% (UTILIZATION_TARGET=52.5, UTILIZATION_SPAN=1.5).
set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 52}]
set span [expr {[info exists ::env(UTILIZATION_SPAN)] ? $::env(UTILIZATION_SPAN) : 1.0}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %s" \
  $utilization $cells $macros $core_area [expr {$target eq "none" ? "none, reported" : "$target +- $span"}]]
if {$target eq "none"} {
  puts "utilization: reported"
  exit 0
}
if {abs($utilization - $target) > $span} {
  puts "utilization: MISS"
  exit 1
}
puts "utilization: ok"
