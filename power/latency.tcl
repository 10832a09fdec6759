# Clock arrival at every clock pin

set started [clock milliseconds]

proc progress {text} {
  puts "latency: $::env(LATENCY_CORNER): $text ([expr {([clock milliseconds] - $::started) / 1000}] s)"
}

proc fail {text} {
  puts "latency: FAIL $text"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# check the inputs
foreach name {LATENCY_CORNER LATENCY_LIBS LATENCY_ODB LATENCY_SPEF LATENCY_SDC LATENCY_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(LATENCY_LIBS) [list $::env(LATENCY_ODB) $::env(LATENCY_SPEF) $::env(LATENCY_SDC)]] {
  if {![file isfile $file]} { fail "missing input $file" }
  puts "latency: $::env(LATENCY_CORNER): input $file"
}

# read the layout at the corner
foreach lib $::env(LATENCY_LIBS) { read_liberty $lib }
read_db $::env(LATENCY_ODB)
set spef [open $::env(LATENCY_SPEF)]
set divider ""
for {set count 0} {$count < 100 && [gets $spef line] >= 0} {incr count} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $spef
if {$divider ne "/"} { fail "$::env(LATENCY_SPEF) has the hierarchy divider '$divider', and only / is read" }
read_spef $::env(LATENCY_SPEF)
read_sdc $::env(LATENCY_SDC)
progress "read the database, $::env(LATENCY_SPEF) and $::env(LATENCY_SDC)"

# time the propagated trees without derates
# The derates would give each sink an early and a late arrival, so they are taken off to report one
# insertion delay a sink.
unset_timing_derate
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} { fail "$::env(LATENCY_SDC) defines no clock" }
report_worst_slack -max

# list the clocks
set out [open $::env(LATENCY_OUT) w]
foreach clock [all_clocks] {
  set waveform [lmap edge [$clock waveform] { expr {$edge * 1e9} }]
  set sources [lmap source [get_property $clock sources] { plain [get_full_name $source] }]
  puts $out "clock\t[get_name $clock]\t[get_property $clock period]\t[join $waveform ,]\t[join $sources ,]"
}

# write the arrival at every clock pin of a cell
set sinks 0
foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] == 0} continue
  set arrivals {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    lappend arrivals [get_property $pin $property]
  }
  set name [plain [get_full_name $pin]]
  puts $out "sink\t$name\t[join $clocks ,]\t[join $arrivals \t]"
  incr sinks
}
close $out
progress "wrote the arrival at $sinks clock pins"
puts "latency: done"
