# ============================================================================
# handoff_spef.tcl  Parasitics of the routed block for one RC model
# ============================================================================

read_db $env(ODB)

define_process_corner -ext_model_index $env(RC_INDEX) X
extract_parasitics -ext_model_file $env(RULES)
write_spef $env(OUT)
