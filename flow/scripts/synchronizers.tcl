source [file join [file dirname [info script]] legalize.tcl]

# Timing-driven placement buffered the net between the external trigger's
# two synchronizer stages once the stages were placed apart, and a buffer
# there splits the pair that the scan stitch and the crossing check need.
# The net from each first stage to its second is therefore left untouched.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {*sync.meta*} [$inst getName]] && ![string match {*sync.stage1*} [$inst getName]]} continue
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  [$output getNet] setDoNotTouch 1
  incr held
}
puts "synchronizers: $held first-stage nets held"
