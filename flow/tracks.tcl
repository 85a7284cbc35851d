# ============================================================================
# tracks.tcl  Routing tracks on the cell grid
# ============================================================================

# Pins of the cells lie on a 0.48 um grid across and 0.42 um along the rows,
# so every signal layer gets both pitches whatever its preferred direction
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
