# TopMetal2 pairs: the inner strap of each pair of supply straps moved away from its partner
#
# The top's grid lays its TopMetal2 straps in pairs of VSS and VDD, 10 um wide with 3 um between them,
# across the whole die. The kit's layout rules (TopMetal2, rule TM2.bR) ask for 5.0 um beside a
# TopMetal2 line wider than 5.0 um over a parallel run of more than 50 um. On the routed database this
# stage moves, in each pair closer than PAIRS_GAP, the inner strap (the one farther from the nearer of
# the north and south edges) away from its partner until the gap is PAIRS_GAP, with the supply taps on
# it, and joins it again to the TopMetal1 under it as the grid does: a TopVia2 array at every crossing
# with a TopMetal1 strap or slice pin of its net, as many cuts as fit, filling the crossing on both
# metals. The outer straps, and the taps on them that a chip reaches on TopMetal2, stay where the
# floorplan put them. Nothing below TopMetal1 changes, and no signal net reaches TopMetal1.
#
# It fails when a strap had fewer or more cut arrays than crossings before the move, when a pair is
# still closer than PAIRS_GAP afterwards, and when a supply tap then differs from PAIRS_TAPS.
#
# Inputs: PAIRS_ODB (read and written again), PAIRS_GAP (um), PAIRS_TAPS (the sign-off's taps file).

foreach name {PAIRS_ODB PAIRS_GAP PAIRS_TAPS} {
  if {![info exists ::env($name)]} { error "topmetal2 pairs: $name is not set" }
}
foreach name {PAIRS_ODB PAIRS_TAPS} {
  if {![file exists $::env($name)]} { error "topmetal2 pairs: $::env($name) is missing" }
}

read_db $::env(PAIRS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top2 [$tech findLayer TopMetal2]
set top1 [$tech findLayer TopMetal1]
set gap [expr {round($::env(PAIRS_GAP) * $dbu)}]
set nets {VDD VSS}

proc um {value} { return [format %.2f [expr {$value / double($::dbu)}]] }

# the straps: TopMetal2 special wires of the supply nets that run east to west
proc straps {} {
  set found {}
  foreach name $::nets {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "topmetal2 pairs: no net $name" }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $::top2} continue
        if {[$box dx] <= [$box dy]} continue
        lappend found [list $name $swire $box]
      }
    }
  }
  return $found
}

# The partner of a strap is the other net's strap beside it, over a common run, at the smallest gap.
proc partner {strap all} {
  lassign $strap name swire box
  set best ""
  set best_gap ""
  foreach other $all {
    lassign $other other_name other_swire other_box
    if {$other_name eq $name} continue
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
    set space [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {$space <= 0} continue
    if {$best eq "" || $space < $best_gap} { set best $other; set best_gap $space }
  }
  return [list $best $best_gap]
}

# TopMetal1 rectangles of a net: its own special wires and the pins of the instances on it
proc top1_rects {name} {
  set rects {}
  set net [$::block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $::top1} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $::top1} continue
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $rects
}

proc inside {rect rects} {
  lassign $rect x0 y0 x1 y1
  foreach other $rects {
    lassign $other a0 b0 a1 b1
    if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} { return 1 }
  }
  return 0
}

# the via's bounding box on one layer, at the cut's place
proc via_layer_rect {box layer} {
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  set origin [$box getViaXY]
  set x [lindex $origin 0]
  set y [lindex $origin 1]
  set rect ""
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] ne $layer} continue
    set r [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    if {$rect eq ""} { set rect $r } else {
      set rect [list [expr {min([lindex $rect 0], [lindex $r 0])}] [expr {min([lindex $rect 1], [lindex $r 1])}] \
        [expr {max([lindex $rect 2], [lindex $r 2])}] [expr {max([lindex $rect 3], [lindex $r 3])}]]
    }
  }
  return $rect
}

# The cuts onto TopMetal1 that lie on a strap, each with its swire
proc strap_cuts {strap} {
  lassign $strap name swire box
  set net [$::block findNet $name]
  set cuts {}
  foreach other_swire [$net getSWires] {
    foreach cut [$other_swire getWires] {
      if {![$cut isVia]} continue
      set on [via_layer_rect $cut $::top2]
      if {$on eq ""} continue
      lassign $on c0 d0 c1 d1
      if {$c0 < [$box xMin] || $c1 > [$box xMax] || $d0 < [$box yMin] || $d1 > [$box yMax]} continue
      lappend cuts [list $other_swire $cut]
    }
  }
  return $cuts
}

# The places where a strap at y0 to y1 crosses the TopMetal1 of its net, as the grid joins them: every
# overlap with a TopMetal1 shape that holds at least one cut with its enclosure.
set cut_size 900
set cut_space 1060
set enclosure 500
proc cut_count {length} {
  return [expr {int(($length - 2 * $::enclosure + $::cut_space) / ($::cut_size + $::cut_space))}]
}
proc crossings {name x0 y0 x1 y1} {
  set found {}
  foreach rect [top1_rects $name] {
    lassign $rect a0 b0 a1 b1
    set c0 [expr {max($a0, $x0)}]; set c1 [expr {min($a1, $x1)}]
    set d0 [expr {max($b0, $y0)}]; set d1 [expr {min($b1, $y1)}]
    if {$c1 <= $c0 || $d1 <= $d0} continue
    if {[cut_count [expr {$c1 - $c0}]] < 1 || [cut_count [expr {$d1 - $d0}]] < 1} continue
    lappend found [list $c0 $d0 $c1 $d1]
  }
  return $found
}

# A TopVia2 array that fills a crossing on both metals: as many cuts as fit with the enclosure, centred.
proc crossing_via {width height} {
  set rows [cut_count $height]
  set cols [cut_count $width]
  set name "topmetal2_pair_${width}_${height}_${rows}_${cols}"
  set via [$::block findVia $name]
  if {$via ne "NULL"} { return $via }
  set params [$::model_via getViaParams]
  set x_enclosure [expr {($width - $cols * $::cut_size - ($cols - 1) * $::cut_space) / 2}]
  set y_enclosure [expr {($height - $rows * $::cut_size - ($rows - 1) * $::cut_space) / 2}]
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setXTopEnclosure $x_enclosure
  $params setYTopEnclosure $y_enclosure
  set via [odb::dbVia_create $::block $name]
  $via setViaGenerateRule [$::model_via getViaGenerateRule]
  $via setViaParams $params
  return $via
}

# the grid's own TopVia2 arrays: their cut size, spacing and rule are those of the new arrays
set model_via ""
foreach via [$block getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[$params getBottomLayer] eq $top1 && [$params getTopLayer] eq $top2} { set model_via $via; break }
}
if {$model_via eq ""} { error "topmetal2 pairs: the grid has no TopVia2 array to follow" }
set params [$model_via getViaParams]
if {[$params getXCutSize] != $cut_size || [$params getXCutSpacing] != $cut_space} {
  error "topmetal2 pairs: the grid's TopVia2 arrays have cuts of [$params getXCutSize] at [$params getXCutSpacing], not $cut_size at $cut_space"
}

# choose the moves: each pair once, the inner strap away from its partner
set all [straps]
if {[llength $all] == 0} { error "topmetal2 pairs: no TopMetal2 strap on [join $nets { or }]" }
set moves {}
set seen {}
set failures 0
foreach strap $all {
  lassign [partner $strap $all] other space
  if {$other eq "" || $space >= $gap} continue
  set a [lindex $strap 2]
  set b [lindex $other 2]
  set key [lsort [list [$a getId] [$b getId]]]
  if {[lsearch -exact $seen $key] >= 0} continue
  lappend seen $key
  if {[$a yMin] > [$b yMin]} { set lower $other; set upper $strap } else { set lower $strap; set upper $other }
  set middle [expr {([[lindex $lower 2] yMin] + [[lindex $upper 2] yMax]) / 2}]
  set shift [expr {$gap - $space}]
  if {$middle - [$die yMin] <= [$die yMax] - $middle} {
    lappend moves [list $upper $shift]
  } else {
    lappend moves [list $lower [expr {-$shift}]]
  }
}
puts "topmetal2 pairs: [llength $all] straps, [llength $moves] pairs closer than [um $gap] um"

# Move each inner strap and its taps, and join it again to the TopMetal1 under it. The grid joins a strap
# at every crossing, which the count before the move confirms.
set moved_cuts 0
set moved_taps 0
foreach move $moves {
  lassign $move strap shift
  lassign $strap name swire box
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  set type [$box getWireShapeType]
  set cuts [strap_cuts $strap]
  set before [crossings $name $x0 $y0 $x1 $y1]
  if {[llength $before] != [llength $cuts]} {
    puts "FAIL: $name strap at y [um $y0] has [llength $cuts] cut arrays on [llength $before] crossings with TopMetal1"
    incr failures
  }
  foreach entry $cuts {
    odb::dbSBox_destroy [lindex $entry 1]
  }
  odb::dbSBox_create $swire $top2 $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}] $type
  odb::dbSBox_destroy $box
  set after [crossings $name $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
  foreach crossing $after {
    lassign $crossing c0 d0 c1 d1
    set via [crossing_via [expr {$c1 - $c0}] [expr {$d1 - $d0}]]
    odb::dbSBox_create $swire $via [expr {($c0 + $c1) / 2}] [expr {($d0 + $d1) / 2}] STRIPE
    incr moved_cuts
  }

  # the taps on the strap: pins of the same net on TopMetal2 that cover its width
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      set boxes [$bpin getBoxes]
      if {[llength $boxes] != 1} continue
      set pin [lindex $boxes 0]
      if {[$pin getTechLayer] ne $top2 || [$pin yMin] != $y0 || [$pin yMax] != $y1} continue
      if {[$pin xMin] < $x0 || [$pin xMax] > $x1} continue
      set status [$bpin getPlacementStatus]
      set p0 [$pin xMin]; set p1 [$pin xMax]
      odb::dbBPin_destroy $bpin
      set new [odb::dbBPin_create $bterm]
      odb::dbBox_create $new $top2 $p0 [expr {$y0 + $shift}] $p1 [expr {$y1 + $shift}]
      $new setPlacementStatus $status
      incr moved_taps
    }
  }
  puts [format "topmetal2 pairs: %s strap at y %s to %s moved %s um: %d cut arrays before, %d after" \
    $name [um $y0] [um $y1] [um $shift] [llength $cuts] [llength $after]]
}
puts "topmetal2 pairs: moved [llength $moves] straps and $moved_taps taps, with $moved_cuts cut arrays"

# every pair now at the gap or more
set all [straps]
set smallest ""
foreach strap $all {
  lassign [partner $strap $all] other space
  if {$other eq ""} continue
  if {$smallest eq "" || $space < $smallest} { set smallest $space }
  if {$space < $gap} {
    puts "FAIL: [lindex $strap 0] strap at y [um [[lindex $strap 2] yMin]] stands [um $space] um from its partner"
    incr failures
  }
}
puts "topmetal2 pairs: smallest gap between the straps of a pair [um $smallest] um"

# the taps against the sign-off's taps file
set handle [open $::env(PAIRS_TAPS)]
set text [read $handle]
close $handle
foreach name $nets {
  if {![regexp -line "^sources\\.$name = \\\[(.*)\\\]\$" $text -> list]} {
    puts "FAIL: $::env(PAIRS_TAPS) lists no taps of $name"
    incr failures
    continue
  }
  set expected [regexp -all -inline {\["TopMetal2", ([0-9.]+), ([0-9.]+)\]} $list]
  set points {}
  foreach {all_text x y} $expected { lappend points [list $x $y] }
  set found {}
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach pin [$bpin getBoxes] {
      if {[$pin getTechLayer] ne $top2} continue
      lappend found [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
    }
  }
  if {[llength $found] != [llength $points]} {
    puts "FAIL: $name has [llength $found] taps, $::env(PAIRS_TAPS) lists [llength $points]"
    incr failures
  }
  foreach point $points {
    set matched 0
    foreach tap $found {
      if {abs([lindex $tap 0] - [lindex $point 0]) < 0.01 && abs([lindex $tap 1] - [lindex $point 1]) < 0.01} { set matched 1 }
    }
    if {!$matched} { puts "FAIL: no tap of $name at $point"; incr failures }
  }
}
if {$failures} { error "topmetal2 pairs: $failures failures" }
puts "topmetal2 pairs: every tap where $::env(PAIRS_TAPS) puts it"
write_db $::env(PAIRS_ODB)
