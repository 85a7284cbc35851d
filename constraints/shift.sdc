# ============================================================================
# shift.sdc  Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Every domain shifts its own chain on its own clock pin at 20 MHz
set clk_period  50.0
set ring_period 50.0
set tap_period  50.0

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tap_tck  -period $tap_period  [get_ports tap_tck]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: scan_mode bypasses both reset synchronizers on clk and holds the
# macro enables low, and scan_en selects the scan input of every flop
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Every port, the reset included, is budgeted at 40% of the test period
set live_budget   [expr {0.4 * $clk_period}]
set gold_budget   [expr {0.4 * $clk_period}]
set defect_budget [expr {0.4 * $clk_period}]
set reset_budget  [expr {0.4 * $clk_period}]

source constraints/ports.tcl

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

source constraints/crossings.tcl
