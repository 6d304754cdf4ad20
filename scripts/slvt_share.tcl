# share of SLVT cells, CHECK_DEF=final.def openroad -exit slvt_share.tcl
# Cells count without fill, decap and taps.

source [file dirname [info script]]/layout.tcl

set count 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $master] || [string match TAPCELL* [$master getName]]} continue
  incr count
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / $count}]
puts [format "SLVT cells %d of %d: %.1f%%, at most 28" $slvt $count $share]
if {$share > 28.0} {
  puts "SLVT share: MISS"
  exit 1
}
puts "SLVT share: ok"
