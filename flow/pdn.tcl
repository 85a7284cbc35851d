# ============================================================================
# pdn.tcl  Power grid on Metal5 and TopMetal1
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_width [expr {double([$core dx]) / $units}]

# Metal5 straps carry the current sideways from the tap straps. Each runs
# midway between two rails, far enough from the vias that join the rails to
# TopMetal1: 1.2 um straps every 5 rows, VSS 2 rows above VDD, take an
# eighth of the layer
set m5_width   1.2
set m5_pitch   18.9
set m5_offset  5.07
set m5_spacing 6.36

# The six supply taps per rail sit at 1/6, 1/2 and 5/6 of the width. Each
# carries a VDD and a VSS strap of 20 um, so the pair repeats every third of
# the width and starts half a pair left of the first tap
set tap_width   20.0
set tap_spacing 5.0
set tap_pitch   [expr {$core_width / 3.0}]
set tap_offset  [expr {$core_width / 6.0 - $tap_width - $tap_spacing / 2.0}]

# Eight regular TopMetal1 pairs fill each third. The taps fall on whole
# pitches, so pairs centred on half pitches never meet a tap strap
set tm1_width   5.0
set tm1_spacing 5.0
set tm1_pitch   [expr {$tap_pitch / 8.0}]
set tm1_offset  [expr {$tm1_pitch / 2.0 - $tm1_width - $tm1_spacing / 2.0}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width $m5_width  -pitch $m5_pitch  -offset $m5_offset  -spacing $m5_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset -spacing $tm1_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $tap_width -pitch $tap_pitch -offset $tap_offset -spacing $tap_spacing -extend_to_boundary

# The rails and Metal5 both run along the rows, so each meets the grid at
# the TopMetal1 straps. Four columns of cuts carry a rail's current, and
# narrow stacks leave Metal2 to Metal4 free under the wide tap straps
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macros bring VDD!, VDDARRAY! and VSS! up as Metal4 columns over their
# whole height, so Metal5 straps cross each macro and meet TopMetal1 above
define_pdn_grid -macro -name sram -cells {^RM_IHPSG13_} -grid_over_boundary -halo 0

add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 15.12 -offset 6.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
