# Flat timing of the top with the routed slices

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set path_count 10

# refuse missing inputs
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST) \
  $::env(FLAT_SLICE_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]
foreach file $inputs {
  if {![file isfile $file]} {
    puts "flat_timing: ERROR $file is missing"
    exit 1
  }
}

# read the corner's libraries and both levels
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pid_top
foreach slice $slices {
  if {[llength [get_cells -quiet $slice]] != 1 || [llength [get_cells -quiet $slice/*]] == 0} {
    puts "flat_timing: ERROR $slice is not linked to the slice netlist"
    exit 1
  }
}
puts "flat_timing: $mode $corner: linked [llength [get_cells *]] top cells and\
  [llength [get_cells u_slice0/*]] cells a slice"

# read the parasitics of each level
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices { read_spef -path $slice $::env(FLAT_SLICE_SPEF) }
report_parasitic_annotation -report_unannotated

# constrain the mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Return the first number that a report prints.
proc reported {command} {
  with_output_to_variable text { uplevel 1 $command }
  if {![regexp {(-?[0-9]+\.[0-9]+)} $text -> value]} { error "no figure in: $text" }
  return $value
}

# report slack
set setup [reported {report_worst_slack -max -digits 3}]
set hold [reported {report_worst_slack -min -digits 3}]
set setup_tns [reported {report_tns -max -digits 3}]
set hold_tns [reported {report_tns -min -digits 3}]
puts [format "FLAT %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" \
  $mode $corner $setup $setup_tns $hold $hold_tns]

# list the worst paths across a slice boundary, those between registers of both levels apart from those at ports
set boundary [get_pins -quiet [lmap slice $slices { string cat $slice /* }]]
if {[llength $boundary] == 0} {
  puts "flat_timing: ERROR no slice boundary pins"
  exit 1
}
set crossing_worst {}
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach end $ends {
    lappend rows [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  set rows [lsort -real -index 0 $rows]
  set internal [lsearch -all -inline -regexp $rows {^\S+ \S*/\S* \S*/\S*$}]
  if {[llength $internal] == 0} {
    puts "flat_timing: ERROR no $check path between registers crosses a slice boundary"
    exit 1
  }
  foreach {kind list} [list level $internal any $rows] {
    puts "flat_timing: $mode $corner: worst $check paths across a slice boundary ($kind)"
    foreach row [lrange $list 0 [expr {$path_count - 1}]] {
      puts [format "  CROSS %s %s %8.3f  %s -> %s" $check $kind {*}$row]
    }
  }
  lappend crossing_worst $check [lindex $internal 0 0]

  # write the worst of each in full
  set text ""
  foreach worst [list [lindex $internal 0] [lindex $rows 0]] {
    with_output_to_variable path {
      report_checks -path_delay $delay -from [lindex $worst 1] -to [lindex $worst 2] \
        -fields {fanout cap slew} -digits 3
    }
    append text $path
  }
  set file [open $report_dir/${mode}_${corner}_${check}_crossing.rpt w]
  puts $file $text
  close $file
}

# write the worst paths
foreach {check delay} {setup max hold min} {
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
  }
  set file [open $report_dir/${mode}_${corner}_${check}.rpt w]
  puts $file $text
  close $file
}

puts [format "FLAT_CROSSING %s %s between registers setup %.3f hold %.3f" $mode $corner \
  [dict get $crossing_worst setup] [dict get $crossing_worst hold]]
if {$setup < 0 || $hold < 0} {
  puts "flat_timing: FAIL $mode $corner has negative slack"
  exit 1
}
puts "flat_timing: PASS $mode $corner"
