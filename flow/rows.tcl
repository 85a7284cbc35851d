# ============================================================================
# rows.tcl  Placement rows around the macros
# ============================================================================

# The gaps beside the line memories are narrower than the pitch of the
# TopMetal1 straps, so rows there could get no supply: drop such pieces.
# The macros' N-well reaches their edges, and a cell's N-well stands 0.24 um
# past its own edge, so rows keep 2.5 um from every macro edge to hold the
# kit's 1.8 um between N-wells (rule NW.b1). Fillers go into the pin-edge
# keep-outs too, so the rows below a macro need the same gap
cut_rows -row_min_width 50 -halo_width_x 2.5 -halo_width_y 2.5
