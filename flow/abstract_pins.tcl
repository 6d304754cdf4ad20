# signal pins and size of a block's abstract (LEF), for placing and
# comparing pins

# dict with "size" {width height} and "pins", a list of
# {name layer x1 y1 x2 y2} in the abstract's order, in microns; supply pins
# are left out
proc abstract_pins {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set size {}
  set pins {}
  set name ""
  set use SIGNAL
  set layer ""
  set shapes {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        if {$name eq ""} { set size [list [lindex $words 1] [lindex $words 3]] }
      }
      PIN {
        set name [lindex $words 1]
        set use SIGNAL
        set shapes {}
      }
      USE {
        if {$name ne ""} { set use [lindex $words 1] }
      }
      LAYER {
        if {$name ne ""} { set layer [lindex $words 1] }
      }
      RECT {
        if {$name ne ""} { lappend shapes [list $layer {*}[lrange $words 1 4]] }
      }
      END {
        if {$name ne "" && [lindex $words 1] eq $name} {
          if {$use eq "SIGNAL"} {
            if {[llength $shapes] != 1} { error "pin $name of $path has [llength $shapes] shapes, not one" }
            lappend pins [list $name {*}[lindex $shapes 0]]
          }
          set name ""
        }
      }
    }
  }
  if {[llength $size] != 2 || ![llength $pins]} { error "$path holds no abstract with a size and pins" }
  return [dict create size $size pins $pins]
}
