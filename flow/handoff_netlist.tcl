# ============================================================================
# handoff_netlist.tcl  Netlist of the routed block for timing
# ============================================================================

read_db $env(ODB)

# Fillers and decaps have supply pins only, so they carry no timing and no
# parasitics and are left out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $env(OUT)
