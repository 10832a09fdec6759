# Metal change on a routed top: patch and route in a scratch session

source $::env(PROJECT_ROOT)/scripts/eco_patch.tcl
set out $::env(ECO_OUT)
foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# apply the patch list
set entries [read_patch_list $::env(ECO_PATCH)]
set patch [apply_patch $block $entries $::env(SPARE_PREFIX)]
set routed [concat [dict get $patch changed] [dict get $patch new]]
puts [format "eco: %d spares, %d pins moved, %d nets changed, %d new" [llength [dict get $patch spares]] \
  [dict get $patch pins] [llength [dict get $patch changed]] [llength [dict get $patch new]]]
set handle [open $out/nets.txt w]
foreach name [dict get $patch changed] { puts $handle "changed $name" }
foreach name [dict get $patch new] { puts $handle "new $name" }
close $handle
set handle [open $out/spares.txt w]
foreach name [dict get $patch spares] { puts $handle $name }
close $handle
write_def $out/patched_unrouted.def

# hold every other net as special wiring
# The router would otherwise move neighbouring wires and the clock trunks, so each held net is
# marked special with its shapes copied as special wires, which the router only avoids.
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[$net getName] in $routed} {
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    continue
  }
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { error "eco: [$net getName] has a via that is not the technology's" }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, $shapes shapes"

# route the patch's nets alone
source $::env(ECO_LAYERS_TCL)
global_route -guide_file $out/route.guide -verbose
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# count what the router left
set violations 0
if {[file exists $out/route_drc.rpt]} {
  set handle [open $out/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "eco: $violations routing violations left"

# report each routed net's length
set total 0.0
foreach name $routed {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  set total [expr {$total + $length}]
  puts [format "eco: net %s %d pins %.1f um" $name [llength [$net getITerms]] $length]
}
puts [format "eco: %.1f um of wire on %d nets" $total [llength $routed]]

# drop the held wiring and write the routed nets
# Special wires need not lie on the DEF's half-width grid, and only the routed nets are taken.
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}
write_def $out/scratch.def
if {$violations > 0} { error "eco: the patch's nets are not routed clean" }
