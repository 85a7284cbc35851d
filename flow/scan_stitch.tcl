# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Chains 0 to 6 take the clk flops in stripes from west to east, chain 7
# takes the ring_clk flops. A band is one row of the serpentine walk
set core_chains 7
set ring_chain  7
set band        [expr {30.0 * $units}]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set core {}
set ring {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set pin    [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
  set clocks [get_full_name [get_property $pin clocks]]
  set box    [$inst getBBox]
  set flop   [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch $clocks {
    clk      { lappend core $flop }
    ring_clk { lappend ring $flop }
    default  { error "scan flop [$inst getName] is clocked by '$clocks'" }
  }
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Flops in bands from north to south, each band walked the other way from
# the one above, so that every chain ends near the scan pins on the south edge
proc serpentine {flops band} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {-int([lindex $flop 2] / $band)}] $flop
  }
  set order {}
  set east 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {!$east} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set east [expr {!$east}]
  }

  # A chain must not end on the first stage of a synchronizer
  set last [lindex $order end 0]
  if {[llength $order] > 1 && [string match *meta_q* [$last getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  return $order
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The scan output ports were tied low in the netlist. Cells left with
# nothing to drive once the port moves to its chain are removed
proc drop_undriven {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads   [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $loads] || [llength $drivers] != 1} return
    set inst  [[lindex $drivers 0] getInst]
    set input [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
    set next  [expr {$input eq "" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc stitch {chain flops} {
  set block [ord::get_db_block]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  set step 0
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $net
    set net [net_of [$inst findITerm Q] "scan_${chain}_[incr step]"]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  drop_undriven $tied

  puts [format "scan chain %d: %5d flops, last %s" $chain [llength $flops] [[lindex $flops end 0] getName]]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set core [lsort -integer -index 1 $core]
set size [expr {([llength $core] + $core_chains - 1) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  stitch $chain [serpentine [lrange $core [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] $band]
}

stitch $ring_chain [serpentine $ring $band]
