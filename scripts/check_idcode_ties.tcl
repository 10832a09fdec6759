# IDCODE tie pair check

set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL: $text" }
set masters {0 sg13g2_tielo 1 sg13g2_tiehi}
set outputs {0 L_LO 1 L_HI}

# read the fields' values from the RTL
foreach name {CHECK_FIELDS CHECK_ODB} {
  if {![file exists $::env($name)]} { error "idcode ties: $::env($name) is missing" }
}
set widths {version 4 manufacturer 11}
set values {}
set handle [open $::env(CHECK_FIELDS)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*assign\s+(\w+)\s*=\s*(\d+)'([bdh])([0-9a-fA-F_]+)\s*;} $line -> field width base digits]} {
    if {![dict exists $widths $field] || [dict get $widths $field] != $width} {
      error "idcode ties: unexpected field or width in '[string trim $line]'"
    }
    set digits [string map {_ ""} $digits]
    dict set values $field [scan $digits [dict get {h %x b %b d %d} $base]]
  }
}
close $handle
foreach field [dict keys $widths] {
  if {![dict exists $values $field]} { error "idcode ties: no value of $field in $::env(CHECK_FIELDS)" }
}
puts [format "idcode ties: version 0x%x, manufacturer 0x%03x, from %s" [dict get $values version] \
  [dict get $values manufacturer] $::env(CHECK_FIELDS)]

# list the bits: IDCODE position, net and value
set bits {}
dict for {field first} {version 28 manufacturer 1} {
  for {set index 0} {$index < [dict get $widths $field]} {incr index} {
    lappend bits [list [expr {$first + $index}] "u_tap.idcode_$field\[$index\]" \
      [expr {([dict get $values $field] >> $index) & 1}]]
  }
}

# read the database
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "checking $::env(CHECK_ODB)"

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}
proc locked {inst} { expr {[$inst getPlacementStatus] in {FIRM LOCKED}} }

# gather the tie cells by row
set ties {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in [dict values $masters]} { dict lappend ties [[$inst getBBox] yMin] $inst }
}

# check each bit's driver, net and opposite cell
set rows {}
set used {}
foreach bit $bits {
  lassign $bit position net_name value
  set other [expr {1 - $value}]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "bit $position: net $net_name is missing"; continue }
  if {![$net isDoNotTouch]} { fail "bit $position: $net_name is not dont_touch" }
  if {[llength [$net getBTerms]]} { fail "bit $position: $net_name reaches a port" }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm } elseif {[$iterm isInputSignal]} { incr loads }
  }
  if {!$loads} { fail "bit $position: $net_name has no load" }
  if {[llength $drivers] != 1} { fail "bit $position: $net_name has [llength $drivers] drivers"; continue }
  set driver [[lindex $drivers 0] getInst]
  set driver_name [$driver getName]
  set master [[$driver getMaster] getName]
  if {$master ne [dict get $masters $value]} {
    fail "bit $position: $net_name is driven by $driver_name ($master), expected [dict get $masters $value]"
    continue
  }
  if {[signal_nets $driver] ne [list $net]} {
    fail "bit $position: $driver_name drives [lmap other_net [signal_nets $driver] { $other_net getName }]"
  }
  if {![$driver isDoNotTouch]} { fail "bit $position: $driver_name is not dont_touch" }
  if {![locked $driver]} { fail "bit $position: $driver_name is [$driver getPlacementStatus], not locked" }

  # find the unconnected opposite cell that touches the driver in its row
  set box [$driver getBBox]
  set opposite ""
  foreach candidate [expr {[dict exists $ties [$box yMin]] ? [dict get $ties [$box yMin]] : {}}] {
    set candidate_box [$candidate getBBox]
    if {[[$candidate getMaster] getName] ne [dict get $masters $other]} continue
    if {[$candidate getOrient] ne [$driver getOrient]} continue
    if {[$candidate_box xMin] != [$box xMax] && [$candidate_box xMax] != [$box xMin]} continue
    if {[llength [signal_nets $candidate]]} continue
    set opposite $candidate
  }
  if {$opposite eq ""} {
    fail "bit $position: no unconnected [dict get $masters $other] abuts $driver_name in its row"
    continue
  }
  set opposite_name [$opposite getName]
  if {[dict exists $used $opposite_name]} { fail "bit $position: $opposite_name also serves bit [dict get $used $opposite_name]" }
  dict set used $opposite_name $position
  if {![$opposite isDoNotTouch]} { fail "bit $position: $opposite_name is not dont_touch" }
  if {![locked $opposite]} { fail "bit $position: $opposite_name is [$opposite getPlacementStatus], not locked" }

  set x [expr {min([$box xMin], [[$opposite getBBox] xMin]) / $dbu}]
  set y [expr {[$box yMin] / $dbu}]
  set edit "move $net_name from $driver_name/[dict get $outputs $value] to $opposite_name/[dict get $outputs $other]"
  lappend rows [list $position $value $driver_name $opposite_name [format %.2f $x] [format %.2f $y] $edit]
}

# write the bit list
set file [open $::env(CHECK_REPORT) w]
puts $file [join {bit value driver opposite x_um y_um edit} \t]
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts $file [join $row \t]
  puts [format "bit %2d = %d  %-32s %-32s %8s %8s" {*}[lrange $row 0 5]]
}
close $file
puts "bit list: [llength $rows] bits in $::env(CHECK_REPORT)"

if {[llength $failures]} {
  puts "idcode tie check failed: [llength $failures] faults"
  exit 1
}
puts "idcode tie check passed: [llength $bits] bits, each on a locked tie cell of its value with the other value abutting"
