# Hand-off timing view of a routed level

set level $::env(VIEW_LEVEL)
set name $::env(VIEW_NAME)

# read one corner, the routed level and its sign-off parasitics
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# read the standalone constraints of one mode, less their driving cells
# write_timing_model would count a port's driver into every arc of the view.
read_sdc $::env(VIEW_SDC)
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# write the view
write_timing_model -library_name $name -cell_name $level $::env(VIEW_OUT)
puts "handoff: $::env(VIEW_OUT)"
