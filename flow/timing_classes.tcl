# ============================================================================
# timing_classes.tcl  Worst setup paths by endpoint, slow corner
# ============================================================================

define_corners slow
foreach lib $env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_db $env(ODB)

set ::clock_tree_built 1
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
read_spef $env(SPEF)

# One line for each endpoint within the margin: slack, group, start, end
set report [open $env(REPORT) w]
puts $report [format "failing_endpoints %d" [sta::endpoint_violation_count max]]
puts $report [format "wns %.4f" [sta::worst_slack -max]]
puts $report [format "tns %.4f" [sta::total_negative_slack -max]]
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
                -slack_max $env(MARGIN)] {
  set end_pin [get_property $path endpoint]
  puts $report [format "path %.4f %s %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name $end_pin] \
    [get_property $path endpoint_clock]]
}
close $report
