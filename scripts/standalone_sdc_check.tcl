# Read-back of a standalone SDC

package require json

set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set tolerance 0.010

# read the routed netlist, its parasitics and the standalone constraints, and nothing else
foreach lib $::env(SDC_LIBS) { read_liberty $lib }
read_verilog $::env(SDC_NETLIST)
link_design $level
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SDC_SPEF)] 1]
read_spef $::env(SDC_SPEF)
sta::set_path_divider /
read_sdc $::env(SDC_FILE)

# compare the worst slacks with the sign-off run's
set handle [open $::env(SDC_REPORT)]
set figures [dict get [json::json2dict [read $handle]] figures]
close $handle
set failed 0
foreach {side name} {max setup min hold} {
  set key ${name}_slack_${mode}_$::env(SDC_CORNER_NAME)_ns
  if {![dict exists $figures $key]} { error "sdc_check: $::env(SDC_REPORT) has no figure $key" }
  set signed_off [dict get $figures $key]
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set difference [expr {$slack - $signed_off}]
  set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} { set failed 1 }
  puts [format "sdc_check: %s %s %s %s %.4f ns, sign-off %.4f ns, difference %+.4f ns, %s" \
    $level $mode $corner $name $slack $signed_off $difference $verdict]
}
if {$failed} {
  report_checks -path_delay min_max -format end -group_path_count 3
  exit 1
}
