# ============================================================================
# post_cts.tcl  Constraints read against the tree, then timing repair
# ============================================================================

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(GDC_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
