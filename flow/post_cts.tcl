# ============================================================================
# post_cts.tcl  Constraints read against the tree, then timing repair
# ============================================================================

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(GDC_SDC)
estimate_parasitics -placement

repair_timing_helper

# The BIST enable is constant under the case analysis of every mode, so no
# repair looks at its net, and its slew at the far golden macros broke the
# limit. Its case analysis is lifted for one design repair, then set again
set bist_enable [get_pins {u_mbist.bist_en_q$*/Q}]
unset_case_analysis $bist_enable
repair_design
set_case_analysis 0 $bist_enable

detailed_placement
check_placement -verbose
