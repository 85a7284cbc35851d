# ============================================================================
# floorplan.tcl  SRAM banks, line memories and their keep-outs
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $units}]
set core_right  [expr {double([$core xMax]) / $units}]
set core_top    [expr {double([$core yMax]) / $units}]

# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------

set channel    80.0
set back_gap    5.0
set centre_gap 100.0
set keep_out    5.0

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Microns to database units on the 5 nm manufacturing grid
proc to_dbu {microns} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  expr {5 * round($microns * $units / 5.0)}
}

proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "placed %-40s %-3s at %9.3f %9.3f" [$inst getName] $orient $x $y]
}

proc block_area {x0 y0 x1 y1} {
  odb::dbBlockage_create [ord::get_db_block] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}

# ----------------------------------------------------------------------------
# Macros by master and name
# ----------------------------------------------------------------------------

# Golden macros are found by the half (gold_a, gold_b) and the slot number in
# their names, line memories by the lane number
set gold_a {}
set gold_b {}
set lines  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {![regexp {(\d+)} $name -> index]} {
    error "macro $name has no slot or lane number"
  }
  switch -glob [$master getName] {
    RM_IHPSG13_1P_256x32_* {
      if {![regexp {gold_([ab])} $name -> half]} {
        error "golden macro $name names no half"
      }
      lappend gold_$half [list $index $inst]
    }
    RM_IHPSG13_1P_256x16_* {
      lappend lines [list $index $inst]
    }
    default {
      error "macro $name of [$master getName] has no place in the floorplan"
    }
  }
}

set gold_a [lsort -integer -index 0 $gold_a]
set gold_b [lsort -integer -index 0 $gold_b]
set lines  [lsort -integer -index 0 $lines]

if {[llength $gold_a] != [llength $gold_b] || [llength $gold_a] % 2 || [llength $lines] != 4} {
  error "expected two even banks of golden macros and four line memories"
}

# ----------------------------------------------------------------------------
# Golden banks
# ----------------------------------------------------------------------------

# Slots stack in facing pairs from the north edge down. The lower macro of a
# pair is flipped (FS, pins up) and the upper one is not (N, pins down), so
# both pin rows face the channel between them
set gold_master [[lindex $gold_a 0 1] getMaster]
set gold_width  [expr {double([$gold_master getWidth]) / $units}]
set gold_height [expr {double([$gold_master getHeight]) / $units}]
set pair_height [expr {2 * $gold_height + $channel}]

foreach {bank x} [list $gold_a $core_left $gold_b [expr {$core_right - $gold_width}]] {
  foreach {upper lower} $bank {
    set pair [expr {[lindex $upper 0] / 2}]
    set top  [expr {$core_top - $pair * ($pair_height + $back_gap)}]
    set upper_y [expr {$top - $gold_height}]
    set lower_y [expr {$top - $pair_height}]

    place_macro_at [lindex $upper 1] $x $upper_y R0
    place_macro_at [lindex $lower 1] $x $lower_y MX

    # Keep-out along both pin edges of the channel
    block_area $x [expr {$upper_y - $keep_out}] [expr {$x + $gold_width}] $upper_y
    block_area $x [expr {$lower_y + $gold_height}] [expr {$x + $gold_width}] [expr {$lower_y + $gold_height + $keep_out}]

    # No cells between the pinless backs of two pairs
    if {$pair > 0} {
      block_area $x $top [expr {$x + $gold_width}] [expr {$top + $back_gap}]
    }
  }
}

# ----------------------------------------------------------------------------
# Line memories
# ----------------------------------------------------------------------------

# Lanes 0 to 3 run west to east along the north edge between the banks, pins
# facing south, with the golden stream pins in a gap at the centre
set line_master [[lindex $lines 0 1] getMaster]
set line_width  [expr {double([$line_master getWidth]) / $units}]
set line_height [expr {double([$line_master getHeight]) / $units}]

set row_left  [expr {$core_left + $gold_width}]
set row_right [expr {$core_right - $gold_width}]
set gap [expr {($row_right - $row_left - 4 * $line_width - $centre_gap) / 4.0}]
if {$gap < 0} {
  error "the north row is [format %.1f [expr {-4 * $gap}]] um short"
}

set line_y [expr {$core_top - $line_height}]
set x [expr {$row_left + $gap}]
foreach entry $lines {
  set lane [lindex $entry 0]
  place_macro_at [lindex $entry 1] $x $line_y R0
  block_area $x [expr {$line_y - $keep_out}] [expr {$x + $line_width}] $line_y
  set x [expr {$x + $line_width + ($lane == 1 ? $centre_gap : $gap)}]
}

# ----------------------------------------------------------------------------
# Capture registers
# ----------------------------------------------------------------------------

# A read leaves the macro 5.4 ns into the cycle, so the registers that take
# A_DOUT and the clock gate that drives A_CLK are held in a strip along the
# macro's pin edge, past the keep-out. Other cells may use the strip too
set strip 20.0

foreach entry [concat $gold_a $gold_b $lines] {
  set inst [lindex $entry 1]
  set name [$inst getName]
  set box  [$inst getBBox]

  set members {}
  set pin_y {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    switch -glob [[$iterm getMTerm] getName] {
      A_DOUT* {
        lappend pin_y [[$iterm getBBox] yMin]
        foreach load [$net getITerms] {
          if {[$load getInst] ne $inst} {
            lappend members [$load getInst]
          }
        }
      }
      A_CLK {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            lappend members [$driver getInst]
          }
        }
      }
    }
  }

  set bottom [expr {double([$box yMin]) / $units}]
  set top    [expr {double([$box yMax]) / $units}]
  if {[lindex $pin_y 0] < ([$box yMin] + [$box yMax]) / 2} {
    set y0 [expr {$bottom - $keep_out - $strip}]
    set y1 [expr {$bottom - $keep_out}]
  } else {
    set y0 [expr {$top + $keep_out}]
    set y1 [expr {$top + $keep_out + $strip}]
  }

  set region [odb::dbRegion_create $block "capture_$name"]
  odb::dbBox_create $region [$box xMin] [to_dbu $y0] [$box xMax] [to_dbu $y1]
  set group [odb::dbGroup_create $region "capture_$name"]
  foreach member [lsort -unique $members] {
    $group addInst $member
  }
  puts [format "capture strip of %-32s %3d cells, y %8.2f to %8.2f" $name [llength [lsort -unique $members]] $y0 $y1]
}
