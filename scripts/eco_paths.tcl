# Slack of the metal change's paths in one mode and corner

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
foreach lef $::env(TIMING_LEFS) { read_lef $lef }
read_def $::env(TIMING_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source constraints/pid_top/$mode.sdc

# estimate the placed wires, or extract the routed ones
if {$::env(TIMING_WIRES) eq "placement"} {
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(TIMING_RCX)
  set spef [file rootname $::env(TIMING_DEF)]_paths_${mode}_${corner}.spef
  write_spef $spef
  read_spef $spef
}

# worst setup and hold at each end of the change
# An end that no path reaches in this mode prints "none"; a listed pin that is missing fails.
proc worst {pin delay} {
  set paths [find_timing_paths -path_delay $delay -to $pin -group_path_count 1]
  if {[llength $paths] == 0} { return none }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
set failed 0
foreach name $::env(ECO_ENDS) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    puts "eco paths: FAIL no pin $name"
    set failed 1
    continue
  }
  puts [format "eco path: %-48s %-5s %-4s setup %7s hold %7s" $name $mode $corner [worst $pin max] [worst $pin min]]
}

# clock arrival at the new register and its neighbours
foreach name $::env(ECO_CLOCK_PINS) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    puts "eco paths: FAIL no pin $name"
    set failed 1
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  puts [format "eco clock: %-48s %-5s %-4s arrival %.3f ns" $name $mode $corner $arrival]
}
if {$failed} { exit 1 }
