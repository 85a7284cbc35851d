# ============================================================================
# bist_reads.tcl  BIST read paths and macro clock pins in mbist
# ============================================================================

define_corners slow
foreach lib $env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)

# The port budgets pick their reference register from the clock arrivals
# when the constraints are read, and the constraints' loads are timed right
# only after a later read of the parasitics, so these are read on both sides
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/mbist.sdc
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

set period [get_property [get_clocks clk] period]
if {abs($period - $env(GDC_CLK_PERIOD)) > 1e-6} {
  error "bist_reads: clk has period $period, not $env(GDC_CLK_PERIOD)"
}

# Parasitics of every loaded net
# Spare cells have no loads, so their outputs stay unannotated
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "bist_reads: [llength $missing] loaded drivers without parasitics in $env(SPEF), first [lindex $missing 0]"
}

set report [open $env(REPORT).new w]
puts $report [format "period %.3f" $period]
puts $report "layout $env(DEF)"
puts $report "parasitics $env(SPEF)"

# Worst path of the mode
# Asking for the worst slack frees the paths found before it, and a later
# read of one of them crashed the timer, so the slack is taken first
puts $report [format "wns %.4f" [sta::worst_slack -max]]
set worst [lindex [find_timing_paths -sort_by_slack -path_delay max -group_path_count 1] 0]
if {$worst eq ""} {
  error "bist_reads: no timed path"
}
puts $report [format "worst %.4f %s %s" [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]

# Rising clk arrival at a pin as early late
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  foreach line [split $text "\n"] {
    if {[scan $line "(clk ^) r %f:%f" early late] == 2} {
      return [list $early $late]
    }
  }
  error "bist_reads: no rising clk arrival at [get_full_name $pin]"
}

# Macro clock pins
set macros [get_cells -hierarchical -filter "is_memory"]
if {![llength $macros]} {
  error "bist_reads: no macro in $env(DEF)"
}
foreach macro $macros {
  set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
  set bist_pin [get_pins -of_objects $macro -filter "lib_pin_name == A_BIST_CLK"]
  puts $report [format "clock %s %s %s %.6f %.6f %.6f %.6f" [get_full_name $macro] \
    [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name [get_nets -of_objects $bist_pin]] \
    {*}[rise_arrival $clock_pin] {*}[rise_arrival $bist_pin]]
}

# Reads launched at A_CLK into the capture registers
set clock_pins [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK"]
set outputs [get_pins -of_objects $macros -filter "lib_pin_name =~ A_DOUT*"]
set captures [get_cells -hierarchical {*.rdata[*]$_DFF_P_}]
set capture_inputs [get_pins -of_objects $captures -filter "lib_pin_name == D"]
puts $report "read_endpoints [llength $capture_inputs]"
puts $report "macro_outputs [llength $outputs]"
foreach path [find_timing_paths -path_delay max -from $clock_pins -through $outputs -to $capture_inputs \
                -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  puts $report [format "read %.4f %s %s %s" [get_property $path slack] \
    [get_full_name [get_cells -of_objects $start]] [get_full_name $start] [get_full_name [get_property $path endpoint]]]
}

# Capture registers to the collars' fail flops
set fails [get_cells -hierarchical {*u_collar*.fail_q$*}]
set fail_inputs [get_pins -of_objects $fails -filter "lib_pin_name == D"]
puts $report "compare_endpoints [llength $fail_inputs]"
foreach path [find_timing_paths -path_delay max -from [get_pins -of_objects $captures -filter "lib_pin_name == CLK"] \
                -to $fail_inputs -group_path_count 100000 -endpoint_path_count 1] {
  puts $report [format "compare %.4f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
file rename -force $env(REPORT).new $env(REPORT)
