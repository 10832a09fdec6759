# Synthesis of one level by unit

# read arguments
lassign $argv top file_list sdc_file out_dir blackboxes flat_netlist unit_map limit_pct
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
file mkdir $out_dir
set_thread_count $threads

# check the inputs before the run
if {![file exists $flat_netlist]} {
  error "units: the flat netlist $flat_netlist is missing"
}
set units {}
foreach entry $unit_map {
  lassign [split $entry =] unit instances
  if {$unit eq "" || $instances eq ""} { error "units: no unit or no instances in '$entry'" }
  dict set units $unit [split $instances ,]
}
if {![dict size $units]} { error "units: no unit is named for $top" }
if {![string is double -strict $limit_pct]} { error "units: no limit in percent is given" }

# read the libraries and settings of the flow's synthesis
read_liberty $stdcell_lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_* sg13g2_slgcp_1}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# keep every module, with no logic moved across its borders
set_keep_hierarchy -all

# read the design
set files {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $handle
set box_options {}
foreach box $blackboxes { lappend box_options -blackbox $box }
read_rtl -top $top {*}$box_options {*}$files
link_design $top
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] $sdc_file

# synthesize and write
puts "units: synthesizing $top with its hierarchy kept, $threads threads"
synthesize
write_netlist $out_dir/$top.v
report_cell_usage

# gather the standard cells and their areas
set cell_area {}
set support_cells {}
foreach lib_cell [get_lib_cells [file rootname [file tail $stdcell_lib]]/*] {
  dict set cell_area [get_name $lib_cell] [get_property $lib_cell area]
  if {[get_property $lib_cell is_buffer] || [string match *tie* [get_name $lib_cell]]} {
    dict set support_cells [get_name $lib_cell] 1
  }
}
set registers {}
foreach register [all_registers -cells] { dict set registers [get_full_name $register] 1 }

# put every cell into the unit of its longest instance prefix
set prefixes {}
foreach unit [dict keys $units] {
  foreach instance [dict get $units $unit] { lappend prefixes [list $instance/ $unit] }
}
set prefixes [lsort -decreasing -command {apply {{a b} {
  expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]}}}} $prefixes]
set totals {}
foreach unit [concat [dict keys $units] other] {
  dict set totals $unit {cells 0 logic 0 registers 0 area 0.0}
}
set seen {}
set other_instances {}
set macro_cells {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  if {$ref in $macros} { lappend macro_cells $ref; continue }
  if {![dict exists $cell_area $ref]} { continue }
  set owner other
  foreach prefix $prefixes {
    if {[string equal -length [string length [lindex $prefix 0]] [lindex $prefix 0] $name]} {
      set owner [lindex $prefix 1]
      dict set seen [lindex $prefix 0] 1
      break
    }
  }
  if {$owner eq "other"} {
    set first [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(own)"}]
    if {$first ni $other_instances} { lappend other_instances $first }
  }
  dict set totals $owner cells [expr {[dict get $totals $owner cells] + 1}]
  if {[dict exists $registers $name]} {
    dict set totals $owner registers [expr {[dict get $totals $owner registers] + 1}]
  }
  if {![dict exists $support_cells $ref]} {
    dict set totals $owner logic [expr {[dict get $totals $owner logic] + 1}]
  }
  dict set totals $owner area [expr {[dict get $totals $owner area] + [dict get $cell_area $ref]}]
}

# count the standard cells of the flat netlist of the flow
set flat_cells 0
set flat_area 0.0
set flat_logic 0
set handle [open $flat_netlist]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(\S+)\s+\S} $line -> ref] && [dict exists $cell_area $ref]} {
    incr flat_cells
    set flat_area [expr {$flat_area + [dict get $cell_area $ref]}]
    if {![dict exists $support_cells $ref]} { incr flat_logic }
  }
}
close $handle

# write the table
set report [open $out_dir/units.txt w]
set row "%-20s %8s %10s %8s %12s  %s"
puts $report "$top: standard cells by unit, macros and hardened blocks aside"
puts $report [format $row unit cells logic registers area_um2 instances]
set sum_cells 0
set sum_registers 0
set sum_logic 0
set sum_area 0.0
foreach unit [dict keys $totals] {
  set instances [expr {$unit eq "other" ? $other_instances : [dict get $units $unit]}]
  lassign [dict values [dict get $totals $unit]] cells logic registers area
  puts $report [format $row $unit $cells $logic $registers [format %.1f $area] [join $instances " "]]
  incr sum_cells $cells
  incr sum_registers $registers
  incr sum_logic $logic
  set sum_area [expr {$sum_area + $area}]
}
puts $report [format $row "sum of units" $sum_cells $sum_logic $sum_registers [format %.1f $sum_area] ""]
puts $report [format $row "flat synthesis" $flat_cells $flat_logic "" [format %.1f $flat_area] $flat_netlist]
set cell_change [expr {$flat_cells ? 100.0 * ($sum_cells - $flat_cells) / $flat_cells : 0.0}]
set logic_change [expr {$flat_logic ? 100.0 * ($sum_logic - $flat_logic) / $flat_logic : 0.0}]
set area_change [expr {$flat_area > 0 ? 100.0 * ($sum_area - $flat_area) / $flat_area : 0.0}]
puts $report [format $row difference [format %+d [expr {$sum_cells - $flat_cells}]] \
  [format %+d [expr {$sum_logic - $flat_logic}]] "" [format %+.1f [expr {$sum_area - $flat_area}]] \
  [format "%+.2f%% cells, %+.2f%% logic, %+.2f%% area" $cell_change $logic_change $area_change]]
set macro_counts {}
foreach ref $macro_cells { dict incr macro_counts $ref }
dict for {ref count} $macro_counts { puts $report "macro $ref x $count" }
close $report
set handle [open $out_dir/units.txt]
puts -nonewline [read $handle]
close $handle

# fail on a named instance with no cells and on a sum far from the flat count
set failures {}
foreach prefix $prefixes {
  if {![dict exists $seen [lindex $prefix 0]]} {
    lappend failures "instance [string trimright [lindex $prefix 0] /] of unit [lindex $prefix 1] has no cells"
  }
}
if {$flat_cells == 0} {
  lappend failures "$flat_netlist holds no standard cells"
} elseif {abs($logic_change) > $limit_pct || abs($area_change) > $limit_pct} {
  lappend failures [format "the units differ from the flat synthesis by %+.2f%% in logic cells and %+.2f%% in area,\
    over %s%%" $logic_change $area_change $limit_pct]
}
foreach failure $failures { puts "units: FAIL $top: $failure" }
if {[llength $failures]} { error "units: $top failed [llength $failures] checks" }
puts [format "units: PASS %s: %d cells in %d units, %+.2f%% in logic cells and %+.2f%% in area from the flat synthesis" \
  $top $sum_cells [dict size $totals] $logic_change $area_change]
