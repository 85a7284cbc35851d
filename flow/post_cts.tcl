# ============================================================================
# post_cts.tcl  Constraints read against the tree, then timing repair
# ============================================================================

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(GDC_SDC)
estimate_parasitics -placement

repair_timing_helper

# The BIST enable is constant under the case analysis of every mode, so the
# estimate gives its net no wire and no repair sees its slew at the far
# golden macros. Its case analysis is lifted for a new estimate and one
# design repair, then set again
set bist_enable [get_pins {u_mbist.bist_en_q$*/Q}]
unset_case_analysis $bist_enable
estimate_parasitics -placement
repair_design
set_case_analysis 0 $bist_enable
estimate_parasitics -placement

detailed_placement
check_placement -verbose
