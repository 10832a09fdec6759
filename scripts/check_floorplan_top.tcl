# Floorplan check of the top

set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL: $text" }

# read flow settings
set settings {}
set handle [open $::env(CHECK_CONFIG)]
foreach line [split [read $handle] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $handle
set channel_limit [dict get $settings SLICE_CHANNEL]

# read the placed top
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts "checking $::env(CHECK_DEF)"
puts [format "die: %.2f x %.2f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]

proc um {value} { format %.2f [expr {$value / $::dbu}] }
proc macro {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
  }
  fail "no macro $pattern"
  return ""
}

# slices: R0, stacked south to north at the west, channels within the limit
set slices {}
foreach index {0 1 2 3} {
  set slice [macro u_slice$index]
  if {$slice eq ""} continue
  lappend slices $slice
  if {[$slice getOrient] ne "R0"} { fail "u_slice$index is [$slice getOrient], expected R0" }
}
if {[llength $slices] == 4} {
  set west [[[lindex $slices 0] getBBox] xMin]
  if {$west - [$die xMin] > [dict get $settings SLICE_WEST] * $dbu} { fail "u_slice0 is [um [expr {$west - [$die xMin]}]] um from the west edge" }
  for {set index 1} {$index < 4} {incr index} {
    set below [[lindex $slices [expr {$index - 1}]] getBBox]
    set above [[lindex $slices $index] getBBox]
    set channel [expr {[$above yMin] - [$below yMax]}]
    puts "channel under u_slice$index: [um $channel] um"
    if {[$above xMin] != $west} { fail "u_slice$index is not aligned with u_slice0 at the west" }
    if {$channel <= 0} { fail "u_slice$index is not north of u_slice[expr {$index - 1}]" }
    if {$channel > $channel_limit * $dbu} { fail "channel under u_slice$index is [um $channel] um, over $channel_limit um" }
  }
}

# reorder buffers: both MX, pins up, side by side in the band south of u_slice0
set reorder_a [macro u_reorder_a*]
set reorder_b [macro u_reorder_b*]
if {$reorder_a ne "" && $reorder_b ne ""} {
  if {[$reorder_a getOrient] ne "MX"} { fail "u_reorder_a is [$reorder_a getOrient], expected MX" }
  if {[$reorder_b getOrient] ne "MX"} { fail "u_reorder_b is [$reorder_b getOrient], expected MX" }
  set box_a [$reorder_a getBBox]
  set box_b [$reorder_b getBBox]
  if {[$box_a xMax] > [$box_b xMin]} { fail "u_reorder_a is not west of u_reorder_b" }
  if {[llength $slices] == 4} {
    set slice_box [[lindex $slices 0] getBBox]
    foreach name {u_reorder_a u_reorder_b} box [list $box_a $box_b] {
      if {[$box yMax] > [$slice_box yMin]} { fail "$name is not south of u_slice0" }
      if {[$box xMin] < [$slice_box xMin] || [$box xMax] > [$slice_box xMax]} { fail "$name reaches past u_slice0 in x" }
    }
    puts "band under u_slice0: reorder buffers [um [$box_a xMin]] to [um [$box_b xMax]] um, [um [expr {[$slice_box yMin] - [$box_a yMax]}]] um below the slice"
  }
}

# supply taps: on TopMetal2, three on the north edge and two on the south, as written at the floorplan
set expected {}
set handle [open $::env(CHECK_TAPS)]
foreach line [split [read $handle] \n] {
  if {![regexp {^sources\.(\w+)\s*=\s*(.*)$} $line -> net points]} continue
  foreach {x y} [regexp -all -inline {[-0-9.]+} [regsub -all {"[^"]*"} $points ""]] {
    dict lappend expected $net [list $x $y]
  }
}
close $handle
set edge_band [expr {[dict get $settings SLICE_NORTH] * $dbu}]

# The file gives the taps of the final layout. Before the TopMetal2 pair stage (scripts/topmetal2_pairs.tcl)
# moves the inner strap of each edge pair away from its partner, the inner taps stand CHECK_TAP_INNER_SHIFT um
# nearer their edge: at each x of an edge, the tap of the two that lies farther from that edge.
set inner_shift [expr {[info exists ::env(CHECK_TAP_INNER_SHIFT)] ? $::env(CHECK_TAP_INNER_SHIFT) : 0.0}]
if {$inner_shift != 0} {
  set die_top [expr {[$die yMax] / double($dbu)}]
  set die_bottom [expr {[$die yMin] / double($dbu)}]
  set shifted {}
  foreach net [dict keys $expected] {
    foreach point [dict get $expected $net] {
      lassign $point x y
      set north [expr {$die_top - $y < $y - $die_bottom}]
      set distance [expr {$north ? $die_top - $y : $y - $die_bottom}]
      set inner 0
      foreach other_net [dict keys $expected] {
        if {$other_net eq $net} continue
        foreach other [dict get $expected $other_net] {
          lassign $other ox oy
          if {abs($ox - $x) >= 0.01} continue
          set other_distance [expr {$north ? $die_top - $oy : $oy - $die_bottom}]
          if {$other_distance < $distance} { set inner 1 }
        }
      }
      if {$inner} { set y [format %.2f [expr {$north ? $y + $inner_shift : $y - $inner_shift}]] }
      dict lappend shifted $net [list $x $y]
    }
  }
  set expected $shifted
  puts "supply taps: the inner taps expected $inner_shift um nearer their edge than $::env(CHECK_TAPS) gives"
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} { fail "no supply pin $net"; continue }
  set north 0
  set south 0
  set found {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} { fail "supply pin $net has a shape on [[$box getTechLayer] getName]"; continue }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$die yMax] - $y <= $edge_band} {
        incr north
      } elseif {$y - [$die yMin] <= $edge_band} {
        incr south
      } else {
        fail "supply pin $net at [um $x] [um $y] is on neither the north nor the south edge"
      }
      lappend found [list [um $x] [um $y]]
    }
  }
  puts "supply taps of $net: $north north, $south south"
  if {$north != 3 || $south != 2} { fail "$net has $north taps on the north edge and $south on the south, expected 3 and 2" }
  if {![dict exists $expected $net]} { fail "$::env(CHECK_TAPS) lists no taps of $net"; continue }
  foreach point [dict get $expected $net] {
    set matched 0
    foreach tap $found {
      if {abs([lindex $tap 0] - [lindex $point 0]) < 0.01 && abs([lindex $tap 1] - [lindex $point 1]) < 0.01} { set matched 1 }
    }
    if {!$matched} { fail "tap of $net at $point has moved" }
  }
}

# pin sides
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
proc expect_pins {patterns side} {
  set matched {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend matched $bterm; break }
    }
  }
  if {![llength $matched]} { fail "no pin matches $patterns" }
  foreach bterm $matched {
    set actual [pin_side $bterm]
    if {$actual ne $side} { fail "pin [$bterm getName] is on the $actual edge, expected $side" }
  }
  return $matched
}
expect_pins {m_axis_*} east
expect_pins {clk rst_n pclk presetn s_apb_* tck tms tdi tdo tdo_en trst_n scan_*} north

# IQ of slice N beside slice N, level with the slice's own pin
foreach index {0 1 2 3} {
  set slice [$block findInst u_slice$index]
  if {$slice eq "NULL"} continue
  set misplaced 0
  foreach bterm [expect_pins iq${index}_* west] {
    set name [$bterm getName]
    set slice_pin [$slice findITerm [string map [list iq${index}_ iq_] $name]]
    if {$slice_pin eq "NULL"} { fail "u_slice$index has no pin for $name"; continue }
    set y_port [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set y_slice [expr {([[$slice_pin getBBox] yMin] + [[$slice_pin getBBox] yMax]) / 2}]
    if {abs($y_port - $y_slice) > 1.0 * $dbu} {
      fail "pin $name at [um $y_port] um is not level with u_slice$index/[[$slice_pin getMTerm] getName] at [um $y_slice] um"
      incr misplaced
    }
  }
  if {!$misplaced} { puts "iq${index}_* pins are level with u_slice$index" }
}

# pins against the committed pin order
source $::env(CHECK_PIN_ORDER_TCL)
set differences [pin_order_differences $::env(CHECK_PIN_ORDER)]
foreach difference $differences { fail $difference }
if {![llength $differences]} { puts "pins: every pin where $::env(CHECK_PIN_ORDER) puts it" }

# buses in bit order along their edge
source [file join [file dirname [info script]] bus_order.tcl]
set differences [bus_order_differences]
foreach difference $differences { fail $difference }
if {![llength $differences]} { puts "bus order: every bus on one edge in bit order" }

# supply grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || !$connected} { fail "power grid of $net: $connected" }
}

if {[llength $failures]} {
  puts "check_floorplan_top: [llength $failures] failures"
  exit 1
}
puts "check_floorplan_top: passed"
