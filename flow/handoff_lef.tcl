# ============================================================================
# handoff_lef.tcl  Abstract of the routed block
# ============================================================================

read_db $env(ODB)

# Every layer in use is closed over the whole die, so the top routes over
# the block on TopMetal2 only and reaches the pins at the die edge
write_abstract_lef -bloat_occupied_layers $env(OUT)
