# ============================================================================
# handoff_sdc.tcl  Constraints of one mode, written out flat
# ============================================================================

foreach lib $env(LIBS) {
  read_liberty $lib
}
read_db $env(ODB)

set ::clock_tree_built 1
read_sdc $env(SDC)
write_sdc -no_timestamp $env(OUT)/gdc_$env(MODE).sdc
