# ============================================================================
# clock_arrivals.tcl  Clock arrivals at registers and macros
# ============================================================================

# One corner a session
foreach lib $env(LIBS) {
  read_liberty $lib
}
read_verilog $env(NETLIST)
link_design gdc
read_spef $env(SPEF)

# The sign-off's budget procedures propagate the clocks and count from the
# registers' mean arrival only once the tree is marked as built
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Arrival of one clock edge at a pin, relative to that edge, as early late
proc edge_arrival {pin clock edge} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]

  # The constraints give every clock the default waveform, so its fall comes
  # at half the period
  set shift [expr {$edge eq "rise" ? 0.0 : [get_property [get_clocks $clock] period] / 2}]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set found {}
  foreach line [split $text "\n"] {
    if {[string first "($clock $mark) " $line] != 0} continue
    if {[scan $line "%*s %*s r %\[^:]:%s f %\[^:]:%s" rise_early rise_late fall_early fall_late] != 4} continue
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {$early ne "---"} {
        lappend found [expr {$early - $shift}] [expr {$late - $shift}]
      }
    }
  }
  if {[llength $found] != 2} {
    error "[get_full_name $pin]: expected one arrival of $clock $edge, got '$found'"
  }
  return $found
}

proc report_row {label times {early {}} {late {}}} {
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set row [format "%-12s %6d %8.3f %8.3f %8.3f" $label $count \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  if {[llength $early]} {
    append row [format " %8.3f %8.3f" [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
  puts $row
}

# Registers of each clock
# Macros and cells that drive a clock (gates, dividers) are no registers
puts [format "%-12s %6s %8s %8s %8s %8s %8s" corner:$env(CORNER) count min mean max early late]
foreach clock {clk ring_clk tap_tck} {
  set times {}
  set earliest {}
  set latest {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_memory]} continue
      set drives_clock 0
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $out is_clock]} {
          set drives_clock 1
        }
      }
      if {$drives_clock} continue
      lassign [edge_arrival $pin $clock $edge] early late
      lappend times [expr {($early + $late) / 2}]
      lappend earliest $early
      lappend latest $late
    }
  }
  report_row $clock $times $earliest $latest
}

# Macro clock pins
set macros [get_cells -hierarchical -filter "is_memory"]
foreach name {A_CLK A_BIST_CLK} {
  set times {}
  foreach pin [get_pins -of_objects $macros -filter "lib_pin_name == $name"] {
    lassign [edge_arrival $pin clk rise] early late
    lappend times [expr {($early + $late) / 2}]
  }
  report_row $name $times
}

# Clock gates of the port-driven enables, and all gates
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]
foreach {label pattern} {dispatch u_dispatch.* output u_defect_out.* gates *} {
  set times {}
  foreach cell $gates {
    if {![string match $pattern [get_full_name $cell]]} continue
    lassign [edge_arrival [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clk rise] early late
    lappend times [expr {($early + $late) / 2}]
  }
  report_row $label $times
}
