# Pictures of release 1.3's change: the patch's nets highlighted over the changed top's east column.
# The area is the box of the spares that the patch uses, 40 um wider on each side; it is cut into
# PICTURE_PANELS panels from north to south, one image each (PICTURE_PNG holds a %d for the panel).
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the patch's nets, as the patch step lists them
set names {}
set fh [open $::env(PICTURE_NETS)]
while {[gets $fh line] >= 0} {
  if {[regexp {^(changed|new)\s+(\S+)$} $line -> kind name]} {
    lappend names $name
  } elseif {[string trim $line] ne ""} {
    puts "picture: line not read: $line"
    exit 1
  }
}
close $fh
if {[llength $names] == 0} { puts "picture: no net in $::env(PICTURE_NETS)"; exit 1 }

set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  if {$net eq "NULL"} { puts "picture: net $name not found"; exit 1 }
  foreach iterm [$net getITerms] {
    if {![string match "spare_*" [[$iterm getInst] getName]]} { continue }
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  select -type Net -name [$net getName] -highlight 0
}
if {$x1 < $x0} { puts "picture: no spare on the patch's nets"; exit 1 }
puts "picture: [llength $names] nets highlighted"

set m [expr {40.0 * $dbu}]
set area [list [expr {($x0 - $m) / $dbu}] [expr {($y0 - $m) / $dbu}] [expr {($x1 + $m) / $dbu}] [expr {($y1 + $m) / $dbu}]]
gui::set_display_controls "Nets/*" visible false

set panels [expr {int($::env(PICTURE_PANELS))}]
set h [expr {([lindex $area 3] - [lindex $area 1]) / $panels}]
for {set i 0} {$i < $panels} {incr i} {
  set north [expr {[lindex $area 3] - $i * $h}]
  set a [list [lindex $area 0] [expr {$north - $h}] [lindex $area 2] $north]
  save_image -area $a -resolution $::env(PICTURE_RESOLUTION) [format $::env(PICTURE_PNG) $i]
  puts [format "picture: panel %d, x %.1f to %.1f um, y %.1f to %.1f um" $i [lindex $a 0] [lindex $a 2] [lindex $a 1] [lindex $a 3]]
}
exit
