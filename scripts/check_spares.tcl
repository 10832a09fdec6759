# Spare cell read-back

set failures {}
proc fail {text} {
  lappend ::failures $text
  if {[llength $::failures] <= 40} { puts "FAIL: $text" }
}

# read the plan from the level's layout settings
set settings {}
set handle [open $::env(CHECK_CONFIG)]
foreach line [split [read $handle] \n] {
  if {[regexp {^export\s+(SPARE_\w+)\s*\??=\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $handle
source [file join [file dirname [info script]] .. flow scripts spare_plan.tcl]
set plan [spare_settings $settings]
set prefix [dict get $plan SPARE_PREFIX]
set fanout [dict get $plan SPARE_TIE_FANOUT]
if {![dict exists $settings SPARE_REACH]} { error "SPARE_REACH is not set in $::env(CHECK_CONFIG)" }
set reach [dict get $settings SPARE_REACH]

# read the spares that a metal patch takes, each with its function and the nets of its listed pins
set taken {}
set listed {}
set patch [expr {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""}]
if {$patch} {
  source [file join [file dirname [info script]] eco_patch.tcl]
  foreach entry [read_patch_list $::env(CHECK_PATCH)] {
    lassign $entry kind name function connections
    if {$kind ne "spare"} {
      if {[string match $prefix* $name]} { fail "the patch changes $name without taking it as a spare" }
      continue
    }
    if {[dict exists $taken $name]} { fail "the patch takes $name twice" }
    dict set taken $name $function
    foreach connection $connections {
      lassign $connection pin net_name
      dict set listed $name/$pin $net_name
    }
  }
  puts "spares: the patch $::env(CHECK_PATCH) takes [dict size $taken] spares on [dict size $listed] pins"
}

# read the layout
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "checking the spare cells of $::env(CHECK_DEF) against $::env(CHECK_CONFIG)"

# Return the instance and pin of an instance terminal as one name.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# compare each planned cell with the layout
set members {}
set tied {}
set clusters [dict get $plan SPARE_CLUSTERS]
for {set index 0} {$index < $clusters} {incr index} {
  set cluster [spare_cluster $plan $index]
  foreach cell [concat [dict get $cluster cells] [dict get $cluster ties]] {
    lassign $cell name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "$name is missing"; continue }
    dict lappend members $index $inst
    if {[[$inst getMaster] getName] ne $master} { fail "$name is [[$inst getMaster] getName], the plan has $master" }
  }

  # hold every input on its own tie net
  foreach load [dict get $cluster loads] {
    lassign $load name pin net_name
    dict set tied $name/$pin $net_name
    if {[dict exists $listed $name/$pin]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$name/$pin is open, the plan ties it to $net_name"
    } elseif {[$net getName] ne $net_name} {
      fail "$name/$pin is on [$net getName], not on its tie net $net_name"
    }
  }

  # keep each tie net to its tie cell and the inputs that the plan gives it
  foreach tie [dict get $cluster ties] {
    lassign $tie name master net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "tie net $net_name is missing"; continue }
    foreach bterm [$net getBTerms] { fail "tie net $net_name reaches port [$bterm getName]" }
    set loads 0
    set driven 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] eq $name && [$iterm isOutputSignal]} { set driven 1; continue }
      incr loads
      if {[dict exists $listed [pin_name $iterm]]} continue
      if {[dict exists $tied [pin_name $iterm]] && [dict get $tied [pin_name $iterm]] eq $net_name} continue
      fail "tie net $net_name also reaches [pin_name $iterm]"
    }
    if {!$driven} { fail "tie net $net_name is not driven by $name" }
    if {$loads > $fanout} { fail "tie net $net_name has $loads loads, over the limit of $fanout" }
  }
}
set count [llength [concat {*}[dict values $members]]]
puts "spares: $count of the plan's cells found in $clusters clusters"

# leave every other pin of a spare open
foreach inst [concat {*}[dict values $members]] {
  set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $tied [pin_name $iterm]] || [dict exists $listed [pin_name $iterm]]} continue
    if {[$iterm isOutputSignal]} {
      if {$tie} continue
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads} { fail "[pin_name $iterm] drives $loads loads on [$net getName]" }
    } else {
      fail "[pin_name $iterm] is on [$net getName], where the plan leaves it open"
    }
  }
}

# refuse cells under the prefix that the plan does not have
set planned [dict create]
foreach inst [concat {*}[dict values $members]] { dict set planned [$inst getName] 1 }
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]] && ![dict exists $planned [$inst getName]]} {
    fail "[$inst getName] has the spare prefix but is not in the plan"
  }
}

# find each pin that the patch lists on its net
set moved 0
dict for {pin_path net_name} $listed {
  regexp {^(.*)/([^/]+)$} $pin_path -> name pin
  if {![dict exists $planned $name]} { fail "the patch takes $name, which is not a spare of the plan"; continue }
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} { fail "the patch lists pin $pin, which $name has not"; continue }
  set net [$iterm getNet]
  if {$net_name eq "-"} {
    if {$net ne "NULL"} { fail "$pin_path is on [$net getName], the patch leaves it open"; continue }
  } elseif {$net eq "NULL"} {
    fail "$pin_path is open, the patch puts it on $net_name"; continue
  } elseif {[$net getName] ne $net_name} {
    fail "$pin_path is on [$net getName], the patch puts it on $net_name"; continue
  }
  incr moved
}
if {$patch} {
  puts "spares: $moved of the patch's [dict size $listed] pins on their listed nets, the spares' other inputs on their tie nets"
}

# write the spare cell list, with the state of each cell when a patch is given
# With SPARE_LIST_FREE_ONLY set the list leaves out the cells that the patch takes.
set free_only [expr {[info exists ::env(SPARE_LIST_FREE_ONLY)] && $::env(SPARE_LIST_FREE_ONLY) ne ""}]
file mkdir [file dirname $::env(SPARE_LIST)]
set handle [open $::env(SPARE_LIST) w]
if {$free_only} {
  set title "free spare cells of [$block getName][expr {$patch ? " after the patch $::env(CHECK_PATCH)" : ""}]"
} else {
  set title "spare cells of [$block getName]"
}
if {$patch && !$free_only} {
  puts $handle "# $title: instance, cell, x and y of the lower-left corner in um, and state (used FUNCTION, or tied as inserted)"
} else {
  puts $handle "# $title: instance, cell, and x and y of the lower-left corner in um"
}
set listed_cells 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [concat {*}[dict values $members]]] {
  set used [dict exists $taken [$inst getName]]
  if {$free_only && $used} continue
  lassign [$inst getLocation] x y
  set line [format "%-28s %-18s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  if {$patch && !$free_only} {
    append line "  " [expr {$used ? "used [dict get $taken [$inst getName]]" : "tied"}]
  }
  puts $handle $line
  incr listed_cells
}
close $handle
if {$patch} {
  set free [expr {[llength [concat {*}[dict values $members]]] - [dict size $taken]}]
  puts "spares: [dict size $taken] used and $free tied, $listed_cells of them in the cell list"
}
puts "spares: cell list written to $::env(SPARE_LIST)"

# find the cluster centres
set centres {}
dict for {index insts} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend centres [list $index [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
if {![llength $centres]} { error "no spare cluster in $::env(CHECK_DEF)" }

# measure the worst distance from a logic cell to its nearest cluster
# Tie cells are left out as well as fill cells and diodes, since a later change takes its constants from
# the clusters' own tie cells.
set worst -1.0
set beyond 0
set logic 0
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match $prefix* [$inst getName]]} { set spare_area [expr {$spare_area + $area}]; continue }
  if {[$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]} continue
  incr logic
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  foreach centre $centres {
    lassign $centre index cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $nearest} { set nearest $distance; set nearest_index $index }
  }
  set nearest [expr {$nearest / $dbu}]
  if {$nearest > $reach} {
    incr beyond
    puts [format "spares: %s (%s) at (%.2f, %.2f) is %.1f um from cluster %02d, beyond the reach" [$inst getName] \
      [$master getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $nearest $nearest_index]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_line [format "%s (%s) at (%.2f, %.2f) to cluster %02d" [$inst getName] [$master getName] \
      [expr {$x / $dbu}] [expr {$y / $dbu}] $nearest_index]
  }
}
if {!$logic} { error "no logic cell in $::env(CHECK_DEF)" }
puts [format "spares: worst distance %.1f um over %d logic cells, from %s" $worst $logic $worst_line]
if {$beyond} { fail [format "%d logic cells are farther than the plan's reach of %s um from every cluster" $beyond $reach] }

# report the utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
puts [format "utilization: %.1f%% of the core, the spares' %.0f um2 included (%.2f points)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $spare_area [expr {100 * $spare_area / $core_area}]]

if {[llength $failures]} {
  puts "check_spares: [llength $failures] failures"
  exit 1
}
puts "check_spares: passed"
