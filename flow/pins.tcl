# ============================================================================
# pins.tcl  Release 2.0's pin positions, kept as the chip's abstract
# ============================================================================

source [file join [file dirname [info script]] pins_2_0.tcl]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
