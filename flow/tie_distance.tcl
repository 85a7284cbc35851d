# ============================================================================
# tie_distance.tcl  Distances from tie cells to their loads
# ============================================================================

foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Manhattan distance from each load pin's centre to its tie cell's centre
set distances {}
set ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  incr ties
  set box [$inst getBBox]
  set tx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set ty [expr {([$box yMin] + [$box yMax]) / 2.0}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} continue
      set pin [$load getBBox]
      lappend distances [expr {(abs(([$pin xMin] + [$pin xMax]) / 2.0 - $tx) + abs(([$pin yMin] + [$pin yMax]) / 2.0 - $ty)) / $units}]
    }
  }
}
if {![llength $distances]} {
  error "tie_distance: no tie load in $env(DEF)"
}

set distances [lsort -real $distances]
set count [llength $distances]
set report [open $env(REPORT) w]
puts $report [format "tie cells %d, loads %d, mean %.1f um" $ties $count \
  [expr {[tcl::mathop::+ {*}$distances] / $count}]]
foreach share {0.50 0.90 0.95 0.99 1.00} {
  puts $report [format "share %.2f within %.1f um" $share [lindex $distances [expr {min($count - 1, int(ceil($share * $count)) - 1)}]]]
}
foreach limit {30 40 50 60} {
  set beyond 0
  foreach distance $distances {
    if {$distance > $limit} {
      incr beyond
    }
  }
  puts $report [format "beyond %d um: %d loads" $limit $beyond]
}
close $report
