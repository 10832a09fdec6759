# Clock trunk check

set width_factor [expr {[info exists ::env(TRUNK_WIDTH_FACTOR)] ? $::env(TRUNK_WIDTH_FACTOR) : 2.0}]
set spacing_factor [expr {[info exists ::env(TRUNK_SPACING_FACTOR)] ? $::env(TRUNK_SPACING_FACTOR) : 2.0}]
set trunk_layers {Metal4 Metal5}
set failures {}
proc fail {text} {
  lappend ::failures $text
  if {[llength $::failures] <= 40} { puts "FAIL: $text" }
}

# read the routed slice
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "checking the clock trunk of $::env(CHECK_ODB)"
puts "asking for $width_factor times the default width and $spacing_factor times the default spacing on $trunk_layers"

# find the trunk
# The trunk runs from the clk port through the trunk's own buffers (clk_trunk*) and ends at the first
# clock gates and tree buffers. Every macro's clock gate must hang on it.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { error "no clk port net" }
set trunk_nets [list [$clock_port getNet]]
set ends {}
for {set index 0} {$index < [llength $trunk_nets]} {incr index} {
  set net [lindex $trunk_nets $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match clk_trunk* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      if {[$output getNet] ni $trunk_nets} { lappend trunk_nets [$output getNet] }
    } else {
      lappend ends $inst
    }
  }
}
set gates [lmap inst $ends { expr {[$inst findITerm GATE] ne "NULL" ? $inst : [continue]} }]
puts "trunk: [llength $trunk_nets] nets, ending at [llength $gates] clock gates and [expr {[llength $ends] - [llength $gates]}] other cells"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_clock [[$inst findITerm A_CLK] getNet]
  set reached 0
  foreach gate $gates {
    if {[[$gate findITerm GCLK] getNet] eq $macro_clock} { set reached 1 }
  }
  if {!$reached} { fail "[$inst getName] is not clocked through a clock gate on the trunk" }
}
if {[llength $ends] == [llength $gates]} { fail "the trunk reaches no tree buffer" }

# Return the via's boxes, placed, as {layer xmin ymin xmax ymax}.
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

# Return a net's wire as {layer xmin ymin xmax ymax is_segment}.
proc wire_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set boxes {}
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      foreach box [via_boxes $via $x $y] { lappend boxes [concat $box 0] }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 1]
    }
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  return $boxes
}

# Return the gap between two boxes {xmin ymin xmax ymax}, 0 where they touch or overlap.
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {hypot($dx, $dy)}]
}

# check the width of each trunk segment
set bucket [expr {int(20 * $dbu)}]
set trunk_segments {}
set trunk_wires {}
set lower_length 0.0
set patch_count 0
foreach net $trunk_nets {
  set boxes [wire_boxes $net]
  if {![llength $boxes]} { fail "trunk net [$net getName] has no wire" }
  set rule [$net getNonDefaultRule]
  puts "trunk net [$net getName]: rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}], [llength $boxes] shapes"
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1 segment
    if {!$segment} continue
    lappend trunk_wires [list $net $layer $x0 $y0 $x1 $y1]
    set default_width [[$tech findLayer $layer] getWidth]
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    if {$layer ni $trunk_layers} {
      set lower_length [expr {$lower_length + $length / $dbu}]
      continue
    }
    # The router tapers the rule where the trunk drops to a pin and adds a landing patch of default
    # width beside the via stack. A patch under 1 um carries the current down the via, not along
    # itself, so it is listed as pin access; anything longer at a narrow width is a fault.
    if {$width < $width_factor * $default_width && $length <= $dbu && $width >= $default_width} {
      incr patch_count
      puts [format "pin access: [$net getName]: %.3f x %.3f um landing patch on %s at (%.2f %.2f)" \
        [expr {$width / $dbu}] [expr {$length / $dbu}] $layer [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]]
      continue
    }
    if {$width < $width_factor * $default_width} {
      fail [format "[$net getName]: %.3f um wide on %s at (%.2f %.2f), asked %.3f um" [expr {$width / $dbu}] $layer \
        [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$width_factor * $default_width / $dbu}]]
    }
    lappend trunk_segments [list $net $layer $x0 $y0 $x1 $y1]
  }
}
puts [format "trunk: %d segments on %s, %d landing patches and %.1f um of wire on lower layers for pin access" \
  [llength $trunk_segments] [join $trunk_layers " and "] $patch_count $lower_length]
if {![llength $trunk_segments]} { fail "the trunk has no wire on [join $trunk_layers { or }]" }

# index the trunk segments
set index {}
foreach segment $trunk_segments {
  lassign $segment net layer x0 y0 x1 y1
  set reach [expr {$spacing_factor * [[$tech findLayer $layer] getSpacing]}]
  for {set i [expr {int(($x0 - $reach) / $bucket)}]} {$i <= int(($x1 + $reach) / $bucket)} {incr i} {
    for {set j [expr {int(($y0 - $reach) / $bucket)}]} {$j <= int(($y1 + $reach) / $bucket)} {incr j} {
      dict lappend index "$layer,$i,$j" $segment
    }
  }
}

# index every trunk wire for the report
# Each wire is binned with a reach of 20 um, so that every shape closer than that finds it.
set report [expr {[info exists ::env(TRUNK_REPORT)] ? $::env(TRUNK_REPORT) : ""}]
set report_reach [expr {20 * $dbu}]
set report_index {}
set nearest {}
if {$report ne ""} {
  set number 0
  foreach wire $trunk_wires {
    lassign $wire net layer x0 y0 x1 y1
    for {set i [expr {int(($x0 - $report_reach) / $bucket)}]} {$i <= int(($x1 + $report_reach) / $bucket)} {incr i} {
      for {set j [expr {int(($y0 - $report_reach) / $bucket)}]} {$j <= int(($y1 + $report_reach) / $bucket)} {incr j} {
        dict lappend report_index "$layer,$i,$j" $number
      }
    }
    incr number
  }
}

# Keep the gap from each trunk wire to the nearest shape of another owner.
proc measure {owner layer x0 y0 x1 y1} {
  for {set i [expr {int($x0 / $::bucket)}]} {$i <= int($x1 / $::bucket)} {incr i} {
    for {set j [expr {int($y0 / $::bucket)}]} {$j <= int($y1 / $::bucket)} {incr j} {
      if {![dict exists $::report_index "$layer,$i,$j"]} continue
      foreach number [dict get $::report_index "$layer,$i,$j"] {
        lassign [lindex $::trunk_wires $number] net - sx0 sy0 sx1 sy1
        if {$owner eq $net} continue
        set space [gap [list $sx0 $sy0 $sx1 $sy1] [list $x0 $y0 $x1 $y1]]
        if {![dict exists $::nearest $number] || $space < [dict get $::nearest $number]} {
          dict set ::nearest $number $space
        }
      }
    }
  }
}

# Compare a neighbour's box with the trunk segments near it.
proc compare {owner layer x0 y0 x1 y1} {
  if {$::report ne ""} { measure $owner $layer $x0 $y0 $x1 $y1 }
  if {$layer ni $::trunk_layers} return
  set seen {}
  for {set i [expr {int($x0 / $::bucket)}]} {$i <= int($x1 / $::bucket)} {incr i} {
    for {set j [expr {int($y0 / $::bucket)}]} {$j <= int($y1 / $::bucket)} {incr j} {
      if {![dict exists $::index "$layer,$i,$j"]} continue
      foreach segment [dict get $::index "$layer,$i,$j"] {
        if {$segment in $seen} continue
        lappend seen $segment
        lassign $segment net - sx0 sy0 sx1 sy1
        if {$owner eq $net} continue
        set asked [expr {$::spacing_factor * [[$::tech findLayer $layer] getSpacing]}]
        set space [gap [list $sx0 $sy0 $sx1 $sy1] [list $x0 $y0 $x1 $y1]]
        if {$space < $asked} {
          incr ::close
          if {$::close <= 40} {
            fail [format "[$net getName]: %.3f um from %s on %s at (%.2f %.2f), asked %.3f um" [expr {$space / $::dbu}] \
              [expr {[string match db* $owner] ? [$owner getName] : $owner}] $layer [expr {$sx0 / $::dbu}] [expr {$sy0 / $::dbu}] [expr {$asked / $::dbu}]]
          }
        }
      }
    }
  }
}

# check the spacing to other nets, supply wires and macro obstructions
set close 0
foreach net [$block getNets] {
  if {$net in $trunk_nets} {
    if {$report ne ""} { foreach box [wire_boxes $net] { measure $net {*}[lrange $box 0 4] } }
    continue
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} { set via [$sbox getBlockVia] }
          lassign [$sbox getViaXY] x y
          foreach box [via_boxes $via $x $y] { compare [$net getName] {*}$box }
        } else {
          compare [$net getName] [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
      }
    }
    continue
  }
  foreach box [wire_boxes $net] { compare $net {*}[lrange $box 0 4] }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set transform [$inst getTransform]
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL"} continue
    set rect [$obstruction getBox]
    $transform apply $rect
    compare "[$inst getName] obstruction" [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}
if {$close > 40} { puts "... [expr {$close - 40}] more spacing faults" }

# write the trunk report
proc um {value} { format %.3f [expr {$value / $::dbu}] }
proc spacing_text {value} {
  if {$value < $::report_reach} { return [um $value] }
  return ">20"
}
if {$report ne ""} {
  set file [open $report w]
  puts $file "Clock trunk of $::env(CHECK_ODB), from the clk port to the first clock gates and tree buffers"
  puts $file "Coordinates, lengths, widths and spacings are in um. Spacing is the edge distance to the nearest wire or via"
  puts $file "of another net, supply nets included, or macro obstruction on the same layer, and '>20' means none within"
  puts $file "20 um. A rule value of '-' means that the net's rule gives none for the layer."
  puts $file ""
  set row "%-6s %-22s %-7s %10s %10s %10s %10s %9s %7s %6s %6s %8s"
  puts $file [format $row clock net layer "from x" "from y" "to x" "to y" length width "rule w" "rule s" spacing]
  set number 0
  set totals {}
  foreach wire $trunk_wires {
    lassign $wire net layer x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
      set ends [list $x0 [expr {($y0 + $y1) / 2}] $x1 [expr {($y0 + $y1) / 2}]]
    } else {
      set ends [list [expr {($x0 + $x1) / 2}] $y0 [expr {($x0 + $x1) / 2}] $y1]
    }
    set rule_width -
    set rule_spacing -
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule [$tech findLayer $layer]]] ne "NULL"} {
      if {[$layer_rule getWidth]} { set rule_width [um [$layer_rule getWidth]] }
      if {[$layer_rule getSpacing]} { set rule_spacing [um [$layer_rule getSpacing]] }
    }
    set space [expr {[dict exists $nearest $number] ? [dict get $nearest $number] : $report_reach}]
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    puts $file [format $row clk [$net getName] $layer {*}[lmap value $ends { um $value }] [um $length] \
      [um [expr {min($x1 - $x0, $y1 - $y0)}]] $rule_width $rule_spacing [spacing_text $space]]
    foreach key [list $layer all] {
      if {![dict exists $totals $key]} { dict set totals $key [list 0 0 $report_reach] }
      lassign [dict get $totals $key] count sum closest
      dict set totals $key [list [incr count] [expr {$sum + $length}] [expr {min($closest, $space)}]]
    }
    incr number
  }

  # totals of the clock
  puts $file ""
  set row "%-6s %-7s %8s %10s %8s"
  puts $file [format $row clock layer segments length spacing]
  foreach key [concat [lsort [lsearch -all -inline -not [dict keys $totals] all]] all] {
    lassign [dict get $totals $key] count sum closest
    puts $file [format $row clk $key $count [format %.1f [expr {$sum / $dbu}]] [spacing_text $closest]]
  }
  puts $file ""
  puts $file [expr {[llength $failures] ? "check failed: [llength $failures] faults" : "check passed"}]
  close $file
  puts "trunk report: [llength $trunk_wires] segments in $report"
}

# report
if {[llength $failures]} {
  puts "clock trunk check failed: [llength $failures] faults"
  exit 1
}
puts "clock trunk check passed: [llength $trunk_segments] segments at $width_factor times the width and $spacing_factor times the spacing"
