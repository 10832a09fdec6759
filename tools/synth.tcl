# Synthesis of one level

# read arguments
lassign $argv top file_list sdc_file out_dir blackboxes
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
file mkdir $out_dir
set_thread_count $threads

# read the slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# read LEF for the wire estimate
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# bar cells the flow places or swaps itself
# Scan flops are barred because the layout swaps them in after the floorplan. Latches and the
# plain clock gate are barred so that every register and gate is one the scan flow knows.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_* sg13g2_slgcp_1}

# keep every register as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# read the design
set files {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $handle

# keep the IDCODE fields apart, each bit on a tie cell and a named net of its own
# Inside the TAP the constants would fold into its capture logic, and no cell would be left for a
# metal edit to reconnect. The names let layout find each bit's net.
set idcode_fields [expr {[lsearch -glob $files */pid_idcode_fields.sv] >= 0}]
if {$idcode_fields} {
  set_keep_hierarchy -ports pid_idcode_fields
  set_tie_cells -per_port
}
set box_options {}
foreach box $blackboxes { lappend box_options -blackbox $box }
read_rtl -top $top {*}$box_options {*}$files
link_design $top
if {$idcode_fields} {
  set_dont_touch [get_nets {u_tap.idcode_version[*] u_tap.idcode_manufacturer[*]}]
}

# read constraints
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] $sdc_file

# synthesize and write
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/$top.v
report_cell_usage
report_design_area
# Blocks that are hardened apart have no cells to count, so only a whole level writes the file.
if {![llength $blackboxes]} {
  write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/$top.counts.rpt
}
report_checks -path_count 5
report_wns
report_tns
