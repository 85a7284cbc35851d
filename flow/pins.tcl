# ============================================================================
# pins.tcl  Port sides by interface
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_width [expr {double([$die dx]) / $units}]
set centre    [expr {$die_width / 2.0}]

# The banks' lowest edge and the gap between the line memories of lanes 1
# and 2, from the placed macros
set bank_bottom [expr {double([$die yMax]) / $units}]
set lines {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32_* {
      set bank_bottom [expr {min($bank_bottom, double([$box yMin]) / $units)}]
    }
    RM_IHPSG13_1P_256x16_* {
      lappend lines [list [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]]
    }
  }
}
set lines     [lsort -real -index 0 $lines]
set gap_left  [lindex $lines 1 1]
set gap_right [lindex $lines 2 0]

# ----------------------------------------------------------------------------
# Golden stream, north centre
# ----------------------------------------------------------------------------

# In the gap between the line memories, 5 um clear of each
set_io_pin_constraint -pin_names [get_ports {gold_*}] -region top:[expr {$gap_left + 5}]-[expr {$gap_right - 5}]

# ----------------------------------------------------------------------------
# Live swath, west, and defect records, east
# ----------------------------------------------------------------------------

# Below the banks, so that the ports face the read side
set low_side [expr {$bank_bottom - 20}]
set_io_pin_constraint -pin_names [get_ports {live_*}]   -region left:20-$low_side
set_io_pin_constraint -pin_names [get_ports {defect_*}] -region right:20-$low_side

# ----------------------------------------------------------------------------
# Clock, reset, ring, test access and scan, south
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region bottom:[expr {$centre - 20}]-[expr {$centre + 20}]
set_io_pin_constraint -pin_names [get_ports {scan_*}] \
  -region bottom:[expr {$centre - 400}]-[expr {$centre - 40}]
set_io_pin_constraint -pin_names [get_ports {ring_* tap_*}] \
  -region bottom:[expr {$centre + 40}]-[expr {$centre + 400}]
