# ============================================================================
# scan_swap.tcl  Flops to scan flops before the grid is built
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Each kit flop with an asynchronous reset has a twin with a scan mux
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set scan_en [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The test access port controls test, so its flops stay out of the chains.
# SCE joins scan_en now, SCD is left open until the chains are stitched
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} continue
  set name [$inst getName]
  if {[regexp {^u_tap[./]} $name]} {
    incr kept
    continue
  }

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$twin findITerm SCE] connect $scan_en
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

puts "scan swap: $swapped flops swapped, $kept test access port flops kept"

# Constraints on pins of the old flops went with them, so they are read again
read_sdc $::env(GDC_SDC)
