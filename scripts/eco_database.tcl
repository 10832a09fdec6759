# Database of the spliced DEF

foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# hold and lock again what the base held and locked
# A DEF carries no dont_touch and gives a locked cell as fixed, and the base holds its spares, tie nets
# and IDCODE pairs so. The spares that the change took and the IDCODE nets that it moved are held too.
set held 0
set locked 0
set handle [open $::env(ECO_FLAGS)]
foreach line [split [read $handle] \n] {
  if {$line eq ""} continue
  lassign $line kind name
  set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
  if {$object eq "NULL"} { error "eco database: the base's $kind $name is missing" }
  if {$kind eq "locked"} {
    $object setPlacementStatus LOCKED
    incr locked
  } else {
    $object setDoNotTouch 1
    incr held
  }
}
close $handle
puts "eco database: $held cells and nets held and $locked cells locked as in the base"
write_db $::env(ECO_ODB)
