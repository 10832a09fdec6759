# Cells and nets held as inserted in the base database

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set handle [open $::env(ECO_FLAGS) w]
set count 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { puts $handle "inst [$inst getName]"; incr count }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { puts $handle "net [$net getName]"; incr count }
}
close $handle
puts "eco flags: $count cells and nets held as inserted in the base"
