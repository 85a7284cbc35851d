# ============================================================================
# recover.tcl  Area back from spare slack after global routing
# ============================================================================

# The flow's own power recovery reports power at one corner and stops when
# two are loaded, so the recovery runs here. Cells on paths with slack to
# spare are made smaller, on the global routes' parasitics
global_route -start_incremental
repair_timing -recover_power 100
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_design_area
