# ============================================================================
# func.sdc  Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The core clock follows the speed grade: GDC_CLK_PERIOD gives it (6.250 ns
# for the 160 MHz grade) and the 133 MHz grade's 7.518 ns stands without it
if {[info exists ::env(GDC_CLK_PERIOD)]} {
  set clk_period $::env(GDC_CLK_PERIOD)
} else {
  set clk_period 7.518
}
set ring_period 40.0
set tap_period  50.0

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tap_tck  -period $tap_period  [get_ports tap_tck]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is idle in normal operation: shift muxes and clock gate test enables off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The BIST controller hands the macros back to the datapath outside mbist.
# Synthesis appends the cell kind to the flop's name (bist_en_q$_DFFE_PP0P_),
# so the pattern leaves that ending open
set_case_analysis 0 [get_pins {u_mbist.bist_en_q$*/Q}]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set live_budget   4.1
set gold_budget   3.0
set defect_budget 3.4
set reset_budget  0.0

source constraints/ports.tcl

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the two-stage reset synchronizer and
# the TAP's done synchronizer while scan_mode is low, so it is bounded to one
# core period instead of timed. When rst_n rises, the synchronized core reset
# still holds the done synchronizer's input mbist_done low, so a release close
# to a tap_tck edge leaves both of its stages low
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

source constraints/crossings.tcl
