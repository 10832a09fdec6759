# Copy of a database with one instance moved

read_db $::env(MOVE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# move the instance east by MOVE_DX um
set inst [$block findInst $::env(MOVE_INSTANCE)]
if {$inst eq "NULL"} { error "move: no instance $::env(MOVE_INSTANCE) in $::env(MOVE_ODB)" }
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round($::env(MOVE_DX) * $dbu)}] $y
$inst setPlacementStatus $status
puts [format "move: %s from %.2f to %.2f um at y %.2f um" $::env(MOVE_INSTANCE) [expr {$x / double($dbu)}] \
  [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {$y / double($dbu)}]]

write_db $::env(MOVE_OUT)
