# ============================================================================
# pre_cts.tcl  The grade's constraints for the tree
# ============================================================================

# Placement runs at the 133 MHz period, so the placed design carries it.
# The constraints are read again at the grade's period before the tree is
# built, so that the tree serves the faster clock
read_sdc $::env(GDC_SDC)
