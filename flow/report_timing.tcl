# ============================================================================
# report_timing.tcl  Functional timing of a stage, slow and fast
# ============================================================================

define_corners slow fast
foreach lib $env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $env(ODB)

# Port budgets count from the registers' mean clock arrival once the tree
# stands, as in the flow after the tree
set ::clock_tree_built $env(TREE)
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl

switch $env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    source flow/route_layers.tcl
    global_route
    estimate_parasitics -global_routing
  }
  extraction {
    extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $env(REPORT).spef
    read_spef $env(REPORT).spef
  }
}

set report [open $env(REPORT) w]

# Summary
puts $report [format "wns %.3f" [sta::worst_slack -max]]
puts $report [format "tns %.3f" [sta::total_negative_slack -max]]
puts $report [format "whs %.3f" [sta::worst_slack -min]]
puts $report [format "ths %.3f" [sta::total_negative_slack -min]]
puts $report [format "failing_endpoints %d" [sta::endpoint_violation_count max]]
puts $report [format "hold_failing_endpoints %d" [sta::endpoint_violation_count min]]

# Worst paths, one for each endpoint
foreach delay {max min} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
    lappend worst [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $report "\n$delay slack  start -> end"
  foreach path [lrange [lsort -real -index 0 $worst] 0 4] {
    puts $report [format "%-10.3f %s -> %s" {*}$path]
  }
}
close $report

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
