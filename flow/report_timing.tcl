# ============================================================================
# report_timing.tcl  Functional timing of a placed stage, slow corner
# ============================================================================

foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $env(ODB)
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $env(REPORT) w]

# Summary
puts $report [format "wns %.3f" [sta::worst_slack -max]]
puts $report [format "tns %.3f" [sta::total_negative_slack -max]]
puts $report [format "whs %.3f" [sta::worst_slack -min]]
puts $report [format "failing_endpoints %d" [sta::endpoint_violation_count max]]

# Worst paths, one for each endpoint
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1] {
  lappend worst [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report "\nslack      start -> end"
foreach path [lrange [lsort -real -index 0 $worst] 0 4] {
  puts $report [format "%-10.3f %s -> %s" {*}$path]
}
close $report

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
