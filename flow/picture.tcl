# ============================================================================
# picture.tcl  Picture of a placed or routed stage
# ============================================================================

foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)

# Cells and macros, with only the layers that LAYERS names. The grid's
# TopMetal1 straps would hide the cells, so they are left out
set display [list -display_option {Layers/* false} -display_option {Misc/Instances/Pins false}]
foreach layer $env(LAYERS) {
  lappend display -display_option [list Layers/$layer true]
}

# A part of the die where AREA gives its corners in um
if {[info exists env(AREA)]} {
  lappend display -area $env(AREA)
}

save_image -width 640 {*}$display $env(IMAGE)
