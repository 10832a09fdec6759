# Metal patch list

# Return the patch list as a list of entries {kind instance function {{pin net} ...}}.
proc read_patch_list {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set entries {}
  set entry {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {[regexp {^(spare|cell)\s+(\S+)\s*(.*)$} $line -> kind name function]} {
      if {$entry ne ""} { lappend entries $entry }
      if {$kind eq "spare" && $function eq ""} { error "patch list: line $number gives spare $name no function" }
      set entry [list $kind $name $function {}]
    } elseif {[regexp {^\s+(\S+)\s+(\S+)\s*$} $line -> pin net]} {
      if {$entry eq ""} { error "patch list: line $number gives a pin before any cell" }
      lset entry 3 [concat [lindex $entry 3] [list [list $pin $net]]]
    } else {
      error "patch list: cannot read line $number: '$line'"
    }
  }
  if {$entry ne ""} { lappend entries $entry }
  if {[llength $entries] == 0} { error "patch list: $path holds no entry" }
  return $entries
}

# Apply the patch list to the block and return a dict with the nets whose pins changed (changed), the
# nets made (new), the spares taken (spares) and the pins moved (pins).
proc apply_patch {block entries prefix} {
  set changed {}
  set new {}
  set spares {}
  set pins 0
  foreach entry $entries {
    lassign $entry kind name function connections
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "patch: no instance $name" }
    set is_spare [string match "${prefix}*" [$inst getName]]
    if {$kind eq "spare" && !$is_spare} { error "patch: $name is not a spare cell" }
    if {$kind eq "cell" && $is_spare} { error "patch: $name is a spare cell, so it needs a function" }
    if {$kind eq "spare"} {
      if {[$inst getName] in $spares} { error "patch: spare $name is taken twice" }
      lappend spares [$inst getName]
    }

    # free the cell and move each listed pin
    # The spares and their tie nets are held as inserted, which also bars a connection.
    $inst setDoNotTouch 0
    foreach connection $connections {
      lassign $connection pin net_name
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "patch: $name has no pin $pin" }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        if {[$old getName] ni $changed && [$old getName] ni $new} { lappend changed [$old getName] }
        $iterm disconnect
      }
      if {$net_name ne "-"} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $net_name]
          lappend new [$net getName]
        } elseif {[$net getName] ni $changed && [$net getName] ni $new} {
          if {[$net isSpecial]} { error "patch: $name/$pin goes to the supply $net_name" }
          lappend changed [$net getName]
        }
        $net setDoNotTouch 0
        $iterm connect $net
      }
      incr pins
    }
  }

  # every new net has one driver and a load, and no changed net is left with two drivers
  foreach net_name [concat $new $changed] {
    set net [$block findNet $net_name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers > 1} { error "patch: $net_name has $drivers drivers" }
    if {$net_name in $new && ($drivers != 1 || $loads == 0)} {
      error "patch: the new net $net_name has $drivers drivers and $loads loads"
    }
  }
  return [dict create changed $changed new $new spares $spares pins $pins]
}
