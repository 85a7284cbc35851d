# ============================================================================
# config_error.tcl  CONFIG error from the lane mask alone
# ============================================================================

# Release 1.0 sets the CONFIG error on a staged word whose lane mask is
# invalid or whose height is below 8 rows. A short height is legal and taken
# as 8, so the height term leaves the error's next state. That term is the
# net in the fan-in of the error register that depends on exactly the height
# bits 3 to 14 of the ring's data register (word bits 39 to 50), and the gate
# pin that it drives is tied low
set register [eco_register u_config.config_error_q]

set height_bits {}
for {set bit 39} {$bit <= 50} {incr bit} {
  lappend height_bits "u_ring.data_q\[$bit\]"
}

set pin [eco_cone_pin $register D $height_bits]
eco_tie $pin 0
