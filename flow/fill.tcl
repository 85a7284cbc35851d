# ============================================================================
# fill.tcl  Filler cells ahead of detailed routing
# ============================================================================

# Fillers are placed before the router, so that it sees their Metal1 and
# routes round it
filler_placement $::env(FILL_CELLS)
check_placement
