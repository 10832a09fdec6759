# Floorplan and scan check

set level $::env(LEVEL)
set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL: $text" }

# read flow settings
set settings {}
set handle [open $::env(CHECK_CONFIG)]
foreach line [split [read $handle] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $handle

# read the placed design
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking $::env(CHECK_DEF)"

# routing layers
if {[dict get $settings MIN_ROUTING_LAYER] ne "Metal2" || [dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} {
  fail "signal layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not Metal2 to Metal5"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {!$supply && $layer ni {Metal2 Metal3 Metal4 Metal5}} { fail "pin [$bterm getName] is on $layer" }
      if {$supply && $layer ne "TopMetal1"} { fail "supply pin [$bterm getName] is on $layer" }
    }
  }
}

# utilization
# The target counts the final placed design. Placement lacks the clock tree and repair, so the
# placed cell area is grown by the growth that the routed slice showed (TREE_REPAIR_GROWTH) before
# it is compared; on a routed design CHECK_GROWTH=1 compares it as it is. The band of 2 points
# covers the spread of that growth and the snapping of the outline to rows.
set target [dict get $settings TARGET_UTILIZATION]
if {[info exists ::env(CHECK_GROWTH)]} {
  set growth $::env(CHECK_GROWTH)
} else {
  set growth [dict get $settings TREE_REPAIR_GROWTH]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set placed [expr {100 * ($cell_area + $macro_area) / $core_area}]
set projected [expr {100 * ($growth * $cell_area + $macro_area) / $core_area}]
puts [format "utilization: placed %.1f%%, projected final %.1f%%, target %s%%" $placed $projected $target]
if {abs($projected - $target) > 2.0} { fail [format "projected utilization %.1f%% is outside %s +/- 2%%" $projected $target] }

# macros
proc macro {pattern} {
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  fail "no macro $pattern"
  return ""
}
proc near {a b {tolerance 4.0}} { expr {abs($a - $b) <= $tolerance * $::dbu} }
proc expect_macro {pattern orient corner} {
  set inst [macro $pattern]
  if {$inst eq ""} return
  set box [$inst getBBox]
  set core $::core
  if {[$inst getOrient] ne $orient} { fail "[$inst getName] is [$inst getOrient], expected $orient" }
  set x_ok [expr {[string match *w $corner] ? [near [$box xMin] [$core xMin]] : [near [$box xMax] [$core xMax]]}]
  set y_ok [expr {[string match s* $corner] ? [near [$box yMin] [$core yMin]] : [near [$box yMax] [$core yMax]]}]
  if {!$x_ok || !$y_ok} { fail "[$inst getName] is not at the $corner corner of the core" }
}

# keep-outs
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x * $dbu + 1}]
  set x1 [expr {[$box xMax] + $halo_x * $dbu - 1}]
  set y0 [expr {[$box yMin] - $halo_y * $dbu + 1}]
  set y1 [expr {[$box yMax] + $halo_y * $dbu - 1}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      fail "row [$row getName] lies in the halo of [$inst getName]"
      break
    }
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
proc expect_pins {patterns side {low ""} {high ""}} {
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set matched 0
    foreach pattern $patterns { if {[string match $pattern [$bterm getName]]} { set matched 1 } }
    if {!$matched} continue
    incr count
    set actual [pin_side $bterm]
    if {$actual ne $side} { fail "pin [$bterm getName] is on the $actual edge, expected $side"; continue }
    if {$low eq ""} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set at [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
    if {$at < $low || $at > $high} { fail "pin [$bterm getName] is outside [expr {$low / $::dbu}] to [expr {$high / $::dbu}] um" }
  }
  if {!$count} { fail "no pin matches $patterns" }
}

if {$level eq "pid_slice"} {
  expect_macro *u_bank_a* MX sw
  expect_macro *u_bank_b* R0 nw
  expect_macro *u_coef* MX se
  set bank_a [macro *u_bank_a*]
  set bank_b [macro *u_bank_b*]
  if {$bank_a ne "" && $bank_b ne ""} {
    expect_pins {iq_*} west [[$bank_a getBBox] yMax] [[$bank_b getBBox] yMin]
    expect_pins {clk rst_n cfg_* ensemble_* scan_* test_mode bist_*} north [[$bank_b getBBox] xMax] [$die xMax]
  }
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  expect_pins {res_*} east [expr {$middle - 150 * $dbu}] [expr {$middle + 150 * $dbu}]
  set expected_chains 2
} else {
  expect_macro *u_reorder_a* MX se
  expect_macro *u_reorder_b* R0 ne
  expect_pins {iq*} west
  expect_pins {m_axis_*} east
  expect_pins {clk rst_n pclk presetn s_apb_* tck tms tdi tdo tdo_en trst_n scan_*} north
  set expected_chains 2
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

# spare cells against the plan
# Spares carry the plan's prefix and stay off every chain, so they are counted apart from the scan flops.
source [file join [file dirname [info script]] .. flow scripts spare_plan.tcl]
set plan [spare_settings $settings]
set prefix [dict get $plan SPARE_PREFIX]
set planned {}
for {set index 0} {$index < [dict get $plan SPARE_CLUSTERS]} {incr index} {
  set cluster [spare_cluster $plan $index]
  foreach cell [concat [dict get $cluster cells] [dict get $cluster ties]] { dict set planned [lindex $cell 0] [lindex $cell 1] }
}
set spares 0
foreach inst [$block getInsts] {
  if {![string match $prefix* [$inst getName]]} continue
  incr spares
  if {![dict exists $planned [$inst getName]]} { fail "[$inst getName] has the spare prefix but is not in the plan" }
}
set missing [lmap name [dict keys $planned] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]
foreach name [lrange $missing 0 9] { fail "$name of the spare plan is missing" }
if {$spares != [dict size $planned]} {
  fail "$spares spare cells, the plan has [dict size $planned] in [dict get $plan SPARE_CLUSTERS] clusters"
} else {
  puts "spares: $spares cells in [dict get $plan SPARE_CLUSTERS] clusters, as planned"
}

# scan chains: follow each from its scan input through the flops' scan data pins
# Placement buffers the scan ports and long scan nets, so the trace walks through buffers and inverters.
proc scan_sinks {net {depth 0}} {
  set sinks {}
  if {$net eq "NULL" || $depth > 16} { return $sinks }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend sinks [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend sinks [list flop $iterm]
    } elseif {![$master isSequential] && [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend sinks {*}[scan_sinks [$output getNet] [expr {$depth + 1}]] }
      }
    }
  }
  return $sinks
}

set chains 0
set covered 0
set chained_spares 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set length 0
  set last ""
  set end ""
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      if {[llength $sinks] > 1} { fail "scan net [$net getName] after [expr {$last eq "" ? [$bterm getName] : [$last getName]}] forks" }
      break
    }
    lassign [lindex $sinks 0] kind sink
    if {$kind eq "port"} { set end $sink; break }
    set last [$sink getInst]
    if {[string match $prefix* [$last getName]]} {
      fail "spare cell [$last getName] is on the chain from [$bterm getName]"
      incr chained_spares
    }
    incr length
    if {$length > 1000000} { fail "chain from [$bterm getName] loops"; break }
    set net [[$last findITerm Q] getNet]
  }
  if {!$length} continue
  if {$end eq ""} { fail "chain from [$bterm getName] does not end at a scan output" }
  puts "chain from [$bterm getName]: $length flops, last [$last getName]"
  incr chains
  incr covered $length
}
set covered [expr {$covered - $chained_spares}]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match $prefix* [$inst getName]]} { incr scan_flops }
}
if {$chains != $expected_chains} { fail "$chains scan chains, expected $expected_chains" }
if {$covered != $scan_flops} { fail "chains hold $covered of $scan_flops scan flops" }

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: passed"
