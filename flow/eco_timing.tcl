# ============================================================================
# eco_timing.tcl  Last timing repair on the routed database
# ============================================================================

define_corners slow fast
foreach lib $env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $env(START)

set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set report [open $env(REPORT) w]

# ----------------------------------------------------------------------------
# Parasitics at the corners
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one nominal model, and the corners are
# timed at its capacitance times 1.12 (slow, maximum RC) and 0.88 (fast,
# minimum RC)
proc eco_parasitics {when} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set nominal $::env(REPORTS)/eco_$when.spef
  write_spef $nominal
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $nominal > $::env(REPORTS)/eco_${when}_$corner.spef
    read_spef -corner $corner $::env(REPORTS)/eco_${when}_$corner.spef
  }
  puts $::report [format "%-6s setup %.3f ns (%d endpoints failing, %.3f ns in all), hold %.3f ns (%d failing)" \
    $when [sta::worst_slack -max] [sta::endpoint_violation_count max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::endpoint_violation_count min]]
  flush $::report
}

eco_parasitics before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells as they stand, so that only new and changed cells are placed again
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
source flow/route_layers.tcl
global_route -start_incremental

repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
puts $report "cells added or resized: [llength $changed]"
foreach inst $changed {
  set name [$inst getName]
  puts $report [format "  %-40s %s%s" $name [[$inst getMaster] getName] \
    [expr {[dict exists $before $name] ? " (was [lindex [dict get $before $name] 0])" : " (new)"}]]
}

# Nets on the pins of changed cells are routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets routed again: [dict size $nets]"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

detailed_route -output_drc $env(REPORTS)/eco_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
filler_placement $env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $env(REPORTS)/eco_antennas.log

eco_parasitics after
close $report
write_db $env(OUT)
