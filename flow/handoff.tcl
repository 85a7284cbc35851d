# ============================================================================
# handoff.tcl  Timing model of the routed block at one corner
# ============================================================================

# One corner a session, because with several corners loaded the fast view
# takes the slow clock-to-output and hides hold misses at the top
foreach lib $env(LIBS) {
  read_liberty $lib
}
read_db $env(ODB)

# The chip drives the ports with its own cells, and a driving cell in the
# view would be counted into every arc once more at the top. The port
# constraints set one, so that command is passed over in this session
rename set_driving_cell set_driving_cell_of_block
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $env(SDC)
read_spef $env(SPEF)
set_propagated_clock [all_clocks]

# The view carries the tree's latency in its arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $env(LIBRARY) $env(OUT)
