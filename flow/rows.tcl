# ============================================================================
# rows.tcl  Placement rows around the macros
# ============================================================================

# The gaps beside the line memories are narrower than the pitch of the
# TopMetal1 straps, so rows there could get no supply: drop such pieces
cut_rows -row_min_width 50
