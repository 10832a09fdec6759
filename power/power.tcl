# Power of every cell at the sign-off corner

set started [clock milliseconds]

proc progress {text} {
  puts "power: $text ([expr {([clock milliseconds] - $::started) / 1000}] s)"
}

proc fail {text} {
  puts "power: FAIL $text"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# check the inputs
foreach name {POWER_LIBS POWER_ODB POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_WORK} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(POWER_LIBS) [list $::env(POWER_ODB) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_ACTIVITY)]] {
  if {![file isfile $file]} { fail "missing input $file" }
  puts "power: input $file"
}
set work $::env(POWER_WORK)
file mkdir $work

# read the layout at the typical corner
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
set spef [open $::env(POWER_SPEF)]
set divider ""
for {set count 0} {$count < 100 && [gets $spef line] >= 0} {incr count} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $spef
if {$divider ne "/"} { fail "$::env(POWER_SPEF) has the hierarchy divider '$divider', and only / is read" }
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $::env(POWER_SDC)
progress "read [llength $::env(POWER_LIBS)] libraries, the database, the parasitics and $::env(POWER_SDC)"

# classify the masters
set block [ord::get_db_block]
set kinds [dict create]
set clock_pins [dict create]
set masters [open $work/masters.tsv w]
puts $masters "master\ttype\tkind\tclock_pins\tregister_clock_pins"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $kinds $name]} continue
  set type [$master getType]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  set clocks {}
  set registers {}
  if {$cell ne ""} {
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port is_clock]} { lappend clocks [get_property $port name] }
      if {[get_property $port is_register_clock]} { lappend registers [get_property $port name] }
    }
  }
  if {$type eq "BLOCK"} {
    set kind macro
  } elseif {$signals == 0 || [regexp {SPACER|ANTENNA|WELLTAP|ENDCAP} $type]} {
    set kind physical
  } elseif {$cell eq ""} {
    fail "$name has signal pins and no Liberty cell"
  } elseif {[get_property $cell is_memory]} {
    set kind macro
  } elseif {[llength $registers]} {
    set kind sequential
  } elseif {[llength $clocks]} {
    set kind clock_gate
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } else {
    set kind logic
  }
  if {$type eq "BLOCK" && $cell eq ""} { fail "macro $name has no Liberty cell" }
  dict set kinds $name $kind
  dict set clock_pins $name $registers
  puts $masters "$name\t$type\t$kind\t[join $clocks ,]\t[join $registers ,]"
}
close $masters
progress "classified [dict size $kinds] masters"

# dump the connections
set pins [open $work/pins.tsv w]
puts $pins "instance\tpin\tdirection\tnet"
set connected 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set mterm [$iterm getMTerm]
    puts $pins "$name\t[$mterm getName]\t[$mterm getIoType]\t[plain [$net getName]]"
    incr connected
  }
}
close $pins
set ports [open $work/ports.tsv w]
puts $ports "port\tdirection\tnet"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  puts $ports "[plain [$bterm getName]]\t[$bterm getIoType]\t[expr {$net eq "NULL" ? "" : [plain [$net getName]]}]"
}
close $ports
progress "wrote $connected connected pins"

# read the activity
# Each line holds a pin or port, with its transitions per second and the share of time it is high.
set activity [dict create]
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "[^"(]*\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [plain $name] [list $density $duty]
  } elseif {[string match "set *" $line]} {
    fail "cannot read the activity line $line"
  }
}
close $file
if {[dict size $activity] == 0} { fail "$::env(POWER_ACTIVITY) holds no activity" }
progress "read the activity of [dict size $activity] pins and ports"

# annotate every pin and input
proc activity_name {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [activity_name $pin]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [all_inputs] {
  set name [activity_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
progress "annotated $annotated pins and inputs"

# evaluate every cell
set scene [sta::cmd_scene]
set cells [open $work/cells.tsv w]
puts $cells "instance\tmaster\tinternal_w\tswitching_w\tleakage_w"
set registers {}
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $cells "[plain [get_full_name $inst]]\t$master\t$internal\t$switching\t$leakage"
  set total [expr {$total + $internal + $switching + $leakage}]
  if {[dict exists $kinds $master] && [dict get $kinds $master] eq "sequential"} { lappend registers $inst }
}
close $cells
progress [format "evaluated every cell, %.4f mW in all" [expr {$total * 1e3}]]

# evaluate the registers with their clock pins alone switching
# Every other pin of a register keeps its duty, so the states that select the clock pin's power stay as
# they were, and what is left of the register's internal power is that of its clock pin.
foreach inst $registers {
  set clocks [dict get $clock_pins [get_property $inst ref_name]]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "internal" || [get_property $pin lib_pin_name] in $clocks} continue
    set duty 0.5
    set name [activity_name $pin]
    if {[dict exists $activity $name]} { set duty [lindex [dict get $activity $name] 1] }
    set_power_activity -pins $pin -density 0 -duty $duty
  }
}
set split [open $work/clock_pins.tsv w]
puts $split "instance\tclock_pin_internal_w"
set clock_total 0.0
foreach inst $registers {
  set internal [lindex [sta::instance_power $inst $scene] 0]
  puts $split "[plain [get_full_name $inst]]\t$internal"
  set clock_total [expr {$clock_total + $internal}]
}
close $split
progress [format "evaluated %d registers with the clock alone, %.4f mW at their clock pins" [llength $registers] [expr {$clock_total * 1e3}]]
puts "power: done"
