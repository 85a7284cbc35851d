# ============================================================================
# handoff_sdc.tcl  Constraints of one mode, written out flat
# ============================================================================

foreach lib $env(LIBS) {
  read_liberty $lib
}
read_db $env(ODB)

# Port budgets name the register nearest the mean clock arrival, which is
# picked here on the extracted wires rather than on none
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc $env(SDC)
write_sdc -no_timestamp $env(OUT)
