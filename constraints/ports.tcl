# ============================================================================
# ports.tcl  Port drivers, loads and budgets by interface
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers once the
# tree is built, and from the clock port before that
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set tap_clock  [at_mean_arrival tap_tck]

set ring_budget [expr {0.4 * $ring_period}]
set tap_budget  [expr {0.4 * $tap_period}]
set scan_budget [expr {0.4 * $clk_period}]

# Golden stream, north
set gold_inputs  [get_ports {gold_tdata[*] gold_tdest[*] gold_tlast gold_tuser gold_tvalid}]
set gold_outputs [get_ports gold_tready]

set_input_delay  {*}$core_clock -max $gold_budget $gold_inputs
set_input_delay  {*}$core_clock -min 0.0          $gold_inputs
set_output_delay {*}$core_clock -max $gold_budget $gold_outputs
set_output_delay {*}$core_clock -min 0.0          $gold_outputs

# Live swath, west
set live_inputs  [get_ports {live_tdata[*] live_tlast live_tuser live_tvalid}]
set live_outputs [get_ports live_tready]

set_input_delay  {*}$core_clock -max $live_budget $live_inputs
set_input_delay  {*}$core_clock -min 0.0          $live_inputs
set_output_delay {*}$core_clock -max $live_budget $live_outputs
set_output_delay {*}$core_clock -min 0.0          $live_outputs

# Defect records, east
set defect_inputs  [get_ports defect_tready]
set defect_outputs [get_ports {defect_tdata[*] defect_tlast defect_tvalid}]

set_input_delay  {*}$core_clock -max $defect_budget $defect_inputs
set_input_delay  {*}$core_clock -min 0.0            $defect_inputs
set_output_delay {*}$core_clock -max $defect_budget $defect_outputs
set_output_delay {*}$core_clock -min 0.0            $defect_outputs

# Register ring, south
set ring_inputs  [get_ports {ring_rst_n ring_sdi ring_shift ring_capture ring_update}]
set ring_outputs [get_ports ring_sdo]

set_input_delay  {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_clock -min 0.0          $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0.0          $ring_outputs

# Test access port, south
set tap_inputs  [get_ports {tap_trst_n tap_tms tap_tdi}]
set tap_outputs [get_ports tap_tdo]

set_input_delay  {*}$tap_clock -max $tap_budget $tap_inputs
set_input_delay  {*}$tap_clock -min 0.0         $tap_inputs
set_output_delay {*}$tap_clock -max $tap_budget $tap_outputs
set_output_delay {*}$tap_clock -min 0.0         $tap_outputs

# Scan, south: chains 0 to 6 shift on clk and chain 7 on ring_clk
set scan_core_inputs  [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_ring_inputs  [get_ports {scan_in[7]}]
set scan_ring_outputs [get_ports {scan_out[7]}]

set_input_delay  {*}$core_clock -max $scan_budget $scan_core_inputs
set_input_delay  {*}$core_clock -min 0.0          $scan_core_inputs
set_output_delay {*}$core_clock -max $scan_budget $scan_core_outputs
set_output_delay {*}$core_clock -min 0.0          $scan_core_outputs
set_input_delay  {*}$ring_clock -max $ring_budget $scan_ring_inputs
set_input_delay  {*}$ring_clock -min 0.0          $scan_ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget $scan_ring_outputs
set_output_delay {*}$ring_clock -min 0.0          $scan_ring_outputs

# Core reset, south
set_input_delay {*}$core_clock -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0           [get_ports rst_n]
