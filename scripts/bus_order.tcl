# Bus bit order at the die edge

# Return a line for every bus whose bits do not sit on one edge in bit order, rising or falling.
proc bus_order_differences {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set buses [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> bus bit]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] <= [$die xMin]} {
      set edge west; set along $y
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east; set along $y
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north; set along $x
    } else {
      set edge south; set along $x
    }
    dict lappend buses $bus [list $bit $edge $along]
  }
  set differences {}
  dict for {bus bits} $buses {
    set edges [lsort -unique [lmap bit $bits { lindex $bit 1 }]]
    if {[llength $edges] > 1} {
      lappend differences "bus $bus is split over the [join $edges { and }] edges"
      continue
    }
    set order [lmap bit [lsort -real -index 2 $bits] { lindex $bit 0 }]
    set rising [lsort -integer $order]
    if {$order ne $rising && $order ne [lreverse $rising]} {
      lappend differences "bus $bus is out of bit order on the $edges edge: $order"
    }
  }
  puts "bus order: [dict size $buses] buses checked"
  return $differences
}
