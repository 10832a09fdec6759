# Cells and nets held as inserted or locked in the base database

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set handle [open $::env(ECO_FLAGS) w]
set count 0
set locked 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { puts $handle "inst [$inst getName]"; incr count }
  if {[$inst getPlacementStatus] eq "LOCKED"} { puts $handle "locked [$inst getName]"; incr locked }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { puts $handle "net [$net getName]"; incr count }
}
close $handle
puts "eco flags: $count cells and nets held as inserted and $locked cells locked in the base"
