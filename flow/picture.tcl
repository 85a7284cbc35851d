# ============================================================================
# picture.tcl  Picture of a placed stage
# ============================================================================

foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)

# Cells and macros only: the grid would hide the cells
save_image -width 640 \
  -display_option {Layers/* false} \
  -display_option {Misc/Instances/Pins false} \
  $env(IMAGE)
