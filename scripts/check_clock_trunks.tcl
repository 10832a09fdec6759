# Clock trunk check

set clocks $::env(TRUNK_CLOCKS)
set factor 2.0
set trunk_layers {Metal4 Metal5}
set rule_layers {Metal2 Metal3 Metal4 Metal5}
set taper_limit 5.0
set access_limit 30.0
set failures {}
proc fail {text} {
  lappend ::failures $text
  if {[llength $::failures] <= 40} { puts "FAIL: $text" }
}

# read the routed level
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "checking the clock trunks of $::env(CHECK_DEF) for $clocks"
proc um {value} { format %.3f [expr {$value / $::dbu}] }

# The slice's macro clock gates hang on the trunk behind delay cells, which pass the clock on too.
proc is_tree_cell {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match {sg13g2_[bi][un][fv]_*} $name] || [string match sg13g2_dlygate* $name]}
}

# find the trunks
# A trunk runs from the clock port through the tree's buffers, inverters and delay cells to the first
# clock gates and the slices' clock pins. For tck it is the net from the port to the first tree buffer.
set trunk_nets {}
set trunk_clock {}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no net on the clock port $clock"
    continue
  }
  set root [$port getNet]
  if {$clock eq "tck"} {
    lappend trunk_nets $root
    dict set trunk_clock [$root getName] $clock
    puts "$clock: 1 trunk net"
    continue
  }
  set parent [dict create [$root getName] ""]
  set queue [list $root]
  set ends {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_slgcp_* [$master getName]] || [$master isBlock]} {
        lappend ends $net
        continue
      }
      if {![is_tree_cell $inst]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        if {[dict exists $parent [$next getName]]} continue
        dict set parent [$next getName] $net
        lappend queue $next
      }
    }
  }
  set count 0
  foreach net [lsort -unique $ends] {
    while {$net ne "" && $net ni $trunk_nets} {
      lappend trunk_nets $net
      dict set trunk_clock [$net getName] $clock
      incr count
      set net [dict get $parent [$net getName]]
    }
  }
  if {!$count} { fail "$clock reaches no clock gate or slice" }
  puts "$clock: $count trunk nets to [llength [lsort -unique $ends]] nets of gates and slices"

  # name the end that lies furthest from the port
  set deepest ""
  set depth 0
  foreach net [lsort -unique $ends] {
    set levels 0
    for {set up $net} {$up ne ""} {set up [dict get $parent [$up getName]]} { incr levels }
    if {$levels > $depth} {
      set depth $levels
      set deepest [$net getName]
    }
  }
  if {$deepest ne ""} { puts "$clock: deepest trunk net to a clock gate: $deepest at $depth nets from the port" }
}

# check that every macro is clocked through a gate on a trunk
set gate_nets {}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}
foreach inst [$block getInsts] {
  set macro_clock [$inst findITerm A_CLK]
  if {![[$inst getMaster] isBlock] || $macro_clock eq "NULL"} continue
  if {[$macro_clock getNet] ni $gate_nets} { fail "[$inst getName] is not clocked through a clock gate on a trunk" }
}

# check the rule of every trunk net
set default_width {}
set default_spacing {}
foreach name $rule_layers {
  set layer [$tech findLayer $name]
  dict set default_width $name [$layer getWidth]
  dict set default_spacing $name [$layer getSpacing]
}
set unruled {}
foreach net $trunk_nets {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    fail "[$net getName] has no non-default rule"
    lappend unruled [$net getName]
    continue
  }
  foreach name $rule_layers {
    set layer_rule [$rule getLayerRule [$tech findLayer $name]]
    if {$layer_rule eq "NULL"} {
      fail "rule [$rule getName] of [$net getName] has nothing for $name"
      continue
    }
    if {[$layer_rule getWidth] < $factor * [dict get $default_width $name]} {
      fail "rule [$rule getName] gives $name [um [$layer_rule getWidth]] um width, under $factor times the default"
    }
    if {[$layer_rule getSpacing] < $factor * [dict get $default_spacing $name]} {
      fail "rule [$rule getName] gives $name [um [$layer_rule getSpacing]] um spacing, under $factor times the default"
    }
  }
}

# collect the wires of every net on the trunk layers
# Shapes go into buckets of 20 um, so that each trunk segment is compared with its neighbours only.
set bucket [expr {round(20.0 * $dbu)}]
set shapes {}
proc add_shape {layer owner box} {
  global bucket shapes
  lassign $box x_low y_low x_high y_high
  for {set x [expr {$x_low / $bucket}]} {$x <= $x_high / $bucket} {incr x} {
    for {set y [expr {$y_low / $bucket}]} {$y <= $y_high / $bucket} {incr y} {
      dict lappend shapes "$layer,$x,$y" [list $owner $box]
    }
  }
}

# Vias of other nets are held to the same spacing as their wires.
set report [expr {[info exists ::env(TRUNK_REPORT)] ? $::env(TRUNK_REPORT) : ""}]
proc add_via {owner via x y} {
  global bucket shapes rule_layers
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $rule_layers} continue
    set x_low [expr {[$box xMin] + $x}]
    set y_low [expr {[$box yMin] + $y}]
    set x_high [expr {[$box xMax] + $x}]
    set y_high [expr {[$box yMax] + $y}]
    for {set i [expr {$x_low / $bucket}]} {$i <= $x_high / $bucket} {incr i} {
      for {set j [expr {$y_low / $bucket}]} {$j <= $y_high / $bucket} {incr j} {
        dict lappend shapes "[$layer getName],$i,$j" [list $owner [list $x_low $y_low $x_high $y_high]]
      }
    }
  }
}

set trunk_names [lmap net $trunk_nets { $net getName }]
set segments {}
foreach net [$block getNets] {
  set owner [$net getName]
  set is_trunk [expr {$owner in $trunk_names}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} { set via [$wire getBlockVia] }
        add_via $owner $via {*}[$wire getViaXY]
        continue
      }
      set name [[$wire getTechLayer] getName]
      if {$name ni $rule_layers} continue
      add_shape $name $owner [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      add_via $owner $via {*}[$shape getViaXY]
      continue
    }
    set layer [$shape getTechLayer]
    set name [$layer getName]
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {$is_trunk} { lappend segments [list $owner $name $box] }
    if {$name in $rule_layers} { add_shape $name $owner $box }
  }
}
foreach inst [$block getInsts] {
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $rule_layers} continue
    set box [odb::Rect]
    $box init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
    [$inst getTransform] apply $box
    add_shape [$layer getName] "[$inst getName] obstruction" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# check width, layer and spacing of every trunk segment
# Below Metal4 a trunk only reaches down to its pins, so pieces there are held to a short length.
# The router narrows a wire where it enters a pin, so a tapered piece is allowed over a few microns.
set length 0.0
set access_length 0.0
set narrow 0
set close 0
foreach segment $segments {
  lassign $segment owner name box
  if {$name ni $rule_layers} continue
  lassign $box x_low y_low x_high y_high
  set width [expr {min($x_high - $x_low, $y_high - $y_low)}]
  set run [expr {max($x_high - $x_low, $y_high - $y_low) / $dbu}]
  if {$name in $trunk_layers} {
    set length [expr {$length + $run}]
  } else {
    set access_length [expr {$access_length + $run}]
    if {$run > $access_limit} { fail "$owner runs [format %.2f $run] um on $name at ([um $x_low] [um $y_low]), off the trunk layers" }
  }
  if {$width < $factor * [dict get $default_width $name]} {
    incr narrow
    if {$run > $taper_limit} { fail "$owner is [um $width] um wide on $name over [format %.2f $run] um at ([um $x_low] [um $y_low])" }
    continue
  }
  set spacing [expr {round($factor * [dict get $default_spacing $name])}]
  set seen {}
  for {set x [expr {$x_low / $bucket}]} {$x <= $x_high / $bucket} {incr x} {
    for {set y [expr {$y_low / $bucket}]} {$y <= $y_high / $bucket} {incr y} {
      if {![dict exists $shapes "$name,$x,$y"]} continue
      foreach other [dict get $shapes "$name,$x,$y"] {
        lassign $other other_owner other_box
        if {$other_owner eq $owner || $other in $seen} continue
        lappend seen $other
        lassign $other_box other_x_low other_y_low other_x_high other_y_high
        set gap_x [expr {max($other_x_low - $x_high, $x_low - $other_x_high)}]
        set gap_y [expr {max($other_y_low - $y_high, $y_low - $other_y_high)}]
        if {$gap_x < 0 && $gap_y < 0} {
          incr close
          fail "$owner overlaps $other_owner on $name at ([um $x_low] [um $y_low])"
        } elseif {max($gap_x, $gap_y) < $spacing && min($gap_x, $gap_y) < 0} {
          incr close
          fail "$owner is [um [expr {max($gap_x, $gap_y)}]] um from $other_owner on $name at ([um $x_low] [um $y_low]), under [um $spacing] um"
        }
      }
    }
  }
}

# write the trunk report
# Each segment is compared with every wire, via and obstruction in the buckets within 20 um of it.
proc spacing_text {value} {
  if {$value eq ""} { return - }
  if {$value < $::report_reach} { return [um $value] }
  return ">20"
}
set report_reach [expr {round(20.0 * $dbu)}]
if {$report ne ""} {
  set file [open $report w]
  puts $file "Clock trunks of $::env(CHECK_DEF), from $clocks to the first clock gates and the slices' clock pins"
  puts $file "Coordinates, lengths, widths and spacings are in um. Spacing is the edge distance to the nearest wire, via or"
  puts $file "obstruction of another net or cell on the same layer, and '>20' means none within 20 um. It is measured on"
  puts $file "[join $rule_layers {, }] only. A piece that enters a slice's clock pin touches the slice's obstruction"
  puts $file "beside the pin and reads 0. A rule value of '-' means that the net's rule gives none for the layer."
  puts $file ""
  set row "%-5s %-26s %-7s %10s %10s %10s %10s %9s %7s %6s %6s %8s"
  puts $file [format $row clock net layer "from x" "from y" "to x" "to y" length width "rule w" "rule s" spacing]
  set totals {}
  foreach segment $segments {
    lassign $segment owner name box
    lassign $box x_low y_low x_high y_high
    if {$x_high - $x_low >= $y_high - $y_low} {
      set ends [list $x_low [expr {($y_low + $y_high) / 2}] $x_high [expr {($y_low + $y_high) / 2}]]
    } else {
      set ends [list [expr {($x_low + $x_high) / 2}] $y_low [expr {($x_low + $x_high) / 2}] $y_high]
    }
    set rule_width -
    set rule_spacing -
    set rule [[$block findNet $owner] getNonDefaultRule]
    if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule [$tech findLayer $name]]] ne "NULL"} {
      if {[$layer_rule getWidth]} { set rule_width [um [$layer_rule getWidth]] }
      if {[$layer_rule getSpacing]} { set rule_spacing [um [$layer_rule getSpacing]] }
    }

    # nearest shape of another owner
    set closest ""
    if {$name in $rule_layers} {
      set closest $report_reach
      for {set x [expr {($x_low - $report_reach) / $bucket}]} {$x <= ($x_high + $report_reach) / $bucket} {incr x} {
        for {set y [expr {($y_low - $report_reach) / $bucket}]} {$y <= ($y_high + $report_reach) / $bucket} {incr y} {
          if {![dict exists $shapes "$name,$x,$y"]} continue
          foreach other [dict get $shapes "$name,$x,$y"] {
            lassign $other other_owner other_box
            if {$other_owner eq $owner} continue
            lassign $other_box other_x_low other_y_low other_x_high other_y_high
            set gap_x [expr {max(0, $other_x_low - $x_high, $x_low - $other_x_high)}]
            set gap_y [expr {max(0, $other_y_low - $y_high, $y_low - $other_y_high)}]
            set closest [expr {min($closest, hypot($gap_x, $gap_y))}]
          }
        }
      }
    }

    set clock [dict get $trunk_clock $owner]
    set run [expr {max($x_high - $x_low, $y_high - $y_low)}]
    puts $file [format $row $clock $owner $name {*}[lmap value $ends { um $value }] [um $run] \
      [um [expr {min($x_high - $x_low, $y_high - $y_low)}]] $rule_width $rule_spacing [spacing_text $closest]]
    foreach key [list "$clock $name" "$clock all"] {
      if {![dict exists $totals $key]} { dict set totals $key [list 0 0 ""] }
      lassign [dict get $totals $key] count sum nearest
      if {$closest ne "" && ($nearest eq "" || $closest < $nearest)} { set nearest $closest }
      dict set totals $key [list [incr count] [expr {$sum + $run}] $nearest]
    }
  }

  # totals of each clock
  puts $file ""
  set row "%-5s %-7s %8s %10s %8s"
  puts $file [format $row clock layer segments length spacing]
  foreach clock $clocks {
    set keys [lsort [lsearch -all -inline -glob [dict keys $totals] "$clock *"]]
    foreach key [concat [lsearch -all -inline -not $keys "$clock all"] [lsearch -all -inline $keys "$clock all"]] {
      lassign [dict get $totals $key] count sum nearest
      puts $file [format $row {*}$key $count [format %.1f [expr {$sum / $dbu}]] [spacing_text $nearest]]
    }
  }
  puts $file ""
  puts $file [expr {[llength $failures] ? "check failed: [llength $failures] failures" : "check passed"}]
  close $file
  puts "trunk report: [llength $segments] segments in $report"
}

# report
set unruled_length 0.0
foreach segment $segments {
  lassign $segment owner name box
  if {$owner ni $unruled} continue
  lassign $box x_low y_low x_high y_high
  set unruled_length [expr {$unruled_length + max($x_high - $x_low, $y_high - $y_low) / $dbu}]
}
puts [format "trunks: %d of %d nets without a non-default rule, with %.1f um of wire" \
  [llength $unruled] [llength $trunk_nets] $unruled_length]
puts [format "trunks: %d nets, %.1f um on %s, %.1f um below them to reach pins, %d tapered pieces at pins" \
  [llength $trunk_nets] $length $trunk_layers $access_length $narrow]
puts "trunks: $close places closer than twice the default spacing"
if {[llength $failures]} {
  puts "check_clock_trunks: [llength $failures] failures"
  exit 1
}
puts "check_clock_trunks: passed"
