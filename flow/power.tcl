# ============================================================================
# power.tcl  Power of one testbench run on a stage database
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries, database, constraints
# ----------------------------------------------------------------------------

# The constraints name a slow-corner cell as the ports' driver, so the slow
# libraries are read as a second corner. Power is reported at the first
define_corners typ slow
foreach lib $env(TYP_LIBS) {
  read_liberty -corner typ $lib
}
foreach lib $env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}

read_db $env(ODB)
read_sdc $env(SDC)

# The functional constraints keep the clocks ideal until the flow marks the
# tree built, and an ideal clock would give every clock pin a zero slew
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$env(SPEF) ne ""} {
  read_spef $env(SPEF)
  set parasitics [file tail $env(SPEF)]
} else {
  source $env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Activity of the run's window
# ----------------------------------------------------------------------------

lassign $env(WINDOW) begin_ps end_ps cycles first_beat last_beat row_beats closes bands
read_vcd -scope gdc_tb/dut -begin_time $begin_ps -end_time $end_ps $env(VCD)

# ----------------------------------------------------------------------------
# Summary and power by group
# ----------------------------------------------------------------------------

set report $env(REPORT)
set out [open $report w]
puts $out [format "%-11s %s" run $env(RUN)]
puts $out [format "%-11s %s" database [file tail $env(ODB)]]
puts $out [format "%-11s %s" parasitics $parasitics]
puts $out [format "%-11s %s" corner typ]
puts $out [format "%-11s %s" constraints $env(SDC)]
foreach lib $env(TYP_LIBS) {
  puts $out [format "%-11s %s" library [file normalize $lib]]
}
puts $out [format "%-11s %s" clock_ns [get_property [get_clocks clk] period]]
puts $out [format "%-11s %s %s" window_ps $begin_ps $end_ps]
puts $out [format "%-11s %s" cycles $cycles]
puts $out [format "%-11s %s %s" beats $first_beat $last_beat]
puts $out [format "%-11s %s" row_beats $row_beats]
puts $out [format "%-11s %s" closes $closes]
puts $out [format "%-11s %s" bands $bands]
puts $out [format "%-11s %s" activity "vcd [file tail $env(VCD)]"]
puts $out "\nsection activity"
close $out

report_activity_annotation >> $report

set out [open $report a]
puts $out "\nsection power"
close $out
report_power -corner typ -digits 4 >> $report

# ----------------------------------------------------------------------------
# Where the clock still runs
# ----------------------------------------------------------------------------

# Rising edges a core cycle, from each pin's transition density
set period_s [expr {[get_property [get_clocks clk] period] * 1e-9}]
proc rises_per_cycle {pin} {
  lassign [get_property $pin activity] density
  return [expr {$density * $::period_s / 2.0}]
}

set out [open $report a]
puts $out "\nsection clock_gates"
puts $out [format "%-56s %8s %8s" gate per_cycle rises]
set gates {}
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  set rises [rises_per_cycle $pin]
  lappend gates [format "%-56s %8.5f %8.0f" [get_full_name $gate] $rises [expr {$rises * $cycles}]]
}
puts $out [join [lsort $gates] \n]

# Registers whose clock pin rises in at least nine cycles of ten, by unit
puts $out "\nsection clocked_registers"
puts $out [format "%-40s %8s %8s" unit clocked total]
array set clocked {}
array set total {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_register_clock == 1"] {
  set unit [lindex [split [get_full_name [get_cells -of_objects $pin]] .] 0]
  incr total($unit)
  if {![info exists clocked($unit)]} {
    set clocked($unit) 0
  }
  if {[rises_per_cycle $pin] >= 0.9} {
    incr clocked($unit)
  }
}
foreach unit [lsort [array names total]] {
  puts $out [format "%-40s %8d %8d" $unit $clocked($unit) $total($unit)]
}

# Power by unit. Synthesized logic has no unit in its name and is kept apart
set corner [sta::find_corner typ]
array set unit_power {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    set unit macros
  } elseif {[string first . $name] > 0} {
    set unit [lindex [split $name .] 0]
  } elseif {[string match clk* $name]} {
    set unit clock_tree
  } else {
    set unit other_cells
  }
  if {![info exists unit_power($unit)]} {
    set unit_power($unit) 0.0
  }
  set unit_power($unit) [expr {$unit_power($unit) + [lindex [sta::instance_power $inst $corner] 3]}]
}
puts $out "\nsection units"
puts $out [format "%-40s %s" unit power_mw]
foreach unit [lsort [array names unit_power]] {
  puts $out [format "%-40s %.4f" $unit [expr {$unit_power($unit) * 1e3}]]
}

puts $out "\nsection macros"
close $out
report_power -corner typ -digits 4 -instances [get_cells -filter "ref_name =~ RM_IHPSG13_*"] >> $report

set out [open $report a]
puts $out "\nsection highest"
close $out
report_power -corner typ -digits 4 -highest_power_instances 15 >> $report

# ----------------------------------------------------------------------------
# Macro clock edges by enable state
# ----------------------------------------------------------------------------

# Clock rises a cycle and the duty of each enable as the router annotates
# them. It weighs each conditional clock-pin energy by the product of these
# duties, taken over the whole window and not at the clock edges
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set out [open $report a]
puts $out "\nsection macro_enables"
puts $out [format "%-36s %8s %7s %7s %7s %8s %7s %7s %7s" macro clock men wen ren bist_clk bist_men bist_wen bist_ren]
set rows {}
foreach macro $macros {
  set row [format "%-36s" [get_full_name $macro]]
  foreach prefix {A_ A_BIST_} {
    set clock [get_pins -of_objects $macro -filter "lib_pin_name == ${prefix}CLK"]
    append row [format " %8.4f" [rises_per_cycle $clock]]
    foreach enable {MEN WEN REN} {
      set pin [get_pins -of_objects $macro -filter "lib_pin_name == ${prefix}${enable}"]
      lassign [get_property $pin activity] density duty
      append row [format " %7.4f" $duty]
    }
  }
  lappend rows $row
}
puts $out [join [lsort $rows] \n]
close $out

# The counts from the simulation, and each macro's power with its clock pins
# at rest, so that the clock-pin energy can be taken from the counts instead
set access [open $env(ACCESS)]
set out [open $report a]
puts $out "\nsection macro_access"
puts -nonewline $out [read $access]
close $access
puts $out "\nsection macros_clock_at_rest"
close $out

set_power_activity -pins [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK || lib_pin_name == A_BIST_CLK"] \
  -density 0 -duty 0
report_power -corner typ -digits 4 -instances $macros >> $report
