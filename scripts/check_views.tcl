# ============================================================================
# check_views.tcl  Port timing of the block or of its model
# ============================================================================

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# Reads an SDC without the commands named in skipped, and returns those
proc read_sdc_without {path skipped} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set left {}
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {[string match {*\\} $line] || ![info complete $command]} {
      continue
    }
    if {[regexp {^\s*(\S+)} $command -> name] && ![string match #* $name]} {
      if {$name in $skipped || ([string match *get_pins* $command] && "get_pins" in $skipped)} {
        lappend left $command
      } else {
        uplevel #0 $command
      }
    }
    set command ""
  }
  return $left
}

# Runs a command and returns what it printed. An error still stops the
# session, which the library's own helper would swallow
proc printed {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error $message
  }
  return $text
}

set report [open $env(OUT) w]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $env(LIBS) {
  read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(TOP)

if {$env(VIEW) eq "flat"} {
  set read_text [printed {read_spef $env(SPEF)}]
  puts $report "spef_warnings [regexp -all -line {^Warning} $read_text]"
  set annotation [printed {report_parasitic_annotation -report_unannotated}]
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  puts $report "unannotated_drivers $unannotated"
  puts $report "partially_unannotated_drivers $partial"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

if {$env(VIEW) eq "sdc"} {
  set sdc_text [printed {read_sdc $env(SDC)}]
  puts $report "sdc_warnings [regexp -all -line {^Warning} $sdc_text]"
  puts $report "clocks [llength [all_clocks]]"
  foreach clock [all_clocks] {
    puts $report "period_[get_name $clock] [get_property $clock period]"
  }
  close $report
  exit
}

# Port delays, drivers, loads, derates and uncertainty are set below by the
# check. The model has no inner pins, so its session drops what names them
set skipped {set_input_delay set_output_delay set_driving_cell set_load set_timing_derate set_clock_uncertainty}
if {$env(VIEW) eq "model"} {
  lappend skipped get_pins current_design
}
set derates [lsearch -all -inline [read_sdc_without $env(SDC) $skipped] set_timing_derate*]

set_input_transition $env(SLEW) [all_inputs]
set_load $env(LOAD) [all_outputs]

set ports {}
set channel [open $env(PORTS)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 2} {
    lassign $line port clock
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      set_input_delay 0 -clock $clock $object
    } else {
      set_output_delay 0 -clock $clock $object
    }
    lappend ports $port $clock
  }
}
close $channel

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

# An input's setup and hold, and an output's latest and earliest change,
# each counted from the clock edge at the clock port
proc port_times {ports report prefix} {
  foreach {port clock} $ports {
    set object [get_ports $port]
    foreach side {max min} {
      if {[get_property $object direction] eq "input"} {
        set ends [find_timing_paths -from $object -to [get_clocks $clock] -path_delay $side]
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
      } else {
        set ends [find_timing_paths -from [get_clocks $clock] -to $object -path_delay $side]
        set kind [expr {$side eq "max" ? "late" : "early"}]
      }
      if {![llength $ends]} {
        continue
      }
      set end [lindex $ends 0]
      if {$kind eq "setup"} {
        set time [expr {[$end data_arrival_time] + [$end margin] - [$end target_clk_delay]}]
      } elseif {$kind eq "hold"} {
        set time [expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}]
      } else {
        # The path's tag names its launching clock edge as ^ or v
        set edge [expr {[lindex [[$end path] tag] 4] eq "v" ? "fall" : "rise"}]
        set time [expr {[$end data_arrival_time] - [[sta::find_clock $clock] time $edge]}]
      }
      puts $report "$prefix$kind $port $clock [ns $time]"
    }
  }
}

port_times $ports $report "plain_"

# The model keeps the block's derates in its checks but not in its delays,
# which the top derates. Both are compared as a top times them, derated
foreach command $derates {
  uplevel #0 $command
}
port_times $ports $report ""
close $report
