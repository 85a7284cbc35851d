# ============================================================================
# clock_idle.tcl  Idle power of the running clock nets by part
# ============================================================================

foreach lib $env(TYP_LIBS) {
  read_liberty $lib
}
read_db $env(ODB)
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

lassign $env(WINDOW) begin_ps end_ps
read_vcd -scope gdc_tb/dut -begin_time $begin_ps -end_time $end_ps $env(VCD)

# A driver counts its own power and that of the net it drives. A gate or a
# register counts the power of its cell, which in idle is that of its clock
# pin. The net from each clock port has no driving cell and is not counted
set corner [sta::cmd_corner]
array set power {}
set listing [open $env(INSTANCES)]
while {[gets $listing line] >= 0} {
  if {[llength $line] != 4} {
    error "clock_idle: unread line '$line'"
  }
  lassign $line clock part role name
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "clock_idle: no cell $name"
  }
  set key "$clock|$part|$role"
  if {![info exists power($key)]} {
    set power($key) 0.0
  }
  set power($key) [expr {$power($key) + [lindex [sta::instance_power $cell $corner] 3]}]
}
close $listing

set out [open $env(REPORT) w]
puts $out [format "%-9s %-14s %-9s %9s" clock part role power_mw]
foreach key [lsort [array names power]] {
  lassign [split $key |] clock part role
  puts $out [format "%-9s %-14s %-9s %9.4f" $clock $part $role [expr {$power($key) * 1e3}]]
}
close $out
