# ============================================================================
# eco_fix.tcl  Reset handshake and macro BIST clock change on release 3.0
# ============================================================================

define_corners slow fast
foreach lib $env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $env(START)

set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set units  [$block getDbUnitsPerMicron]
set report [open $env(REPORT) w]
set fanout_limit 8

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

proc fix_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_fix: no instance $name"
  }
  return $inst
}

proc fix_pin {name pin} {
  set iterm [[fix_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_fix: $name/$pin is not connected"
  }
  return $iterm
}

proc fix_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return $loads
}

proc fix_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc fix_distance {net x y} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set point [list [$box xMin] [$box yMin]]
  } else {
    set point [fix_centre [$driver getInst]]
  }
  return [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
}

proc fix_port {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    error "eco_fix: no port net $name"
  }
  return $net
}

# Buffers and inverters of the repair trees
proc fix_stage {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return 0
  }
  if {[string match sg13g2_inv_* $master]} {
    return 1
  }
  return ""
}

# The highest net of the same polarity ahead of the buffers and inverters
# that drive NET
proc fix_root {net} {
  set root $net
  set parity 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set stage [fix_stage [$driver getInst]]
    if {$stage eq ""} break
    set parity [expr {$parity ^ $stage}]
    set net [[[$driver getInst] findITerm A] getNet]
    if {$parity == 0} {
      set root $net
    }
  }
  return $root
}

# The copies of a signal: its net and every net of the same polarity behind
# buffers and inverters of it. The nearest copy to X Y that can take one
# more load, ports left out
proc fix_copy {net x y} {
  set copies [list $net]
  set seen [list $net]
  set todo [list [list $net 0]]
  while {[llength $todo] > 0} {
    lassign [lindex $todo 0] current parity
    set todo [lrange $todo 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set stage [fix_stage $inst]
      if {$stage eq ""} continue
      set output "NULL"
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {$output eq "NULL" || [lsearch -exact $seen $output] >= 0} continue
      lappend seen $output
      set next [expr {$parity ^ $stage}]
      if {$next == 0} {
        lappend copies $output
      }
      lappend todo [list $output $next]
    }
  }
  set best ""
  foreach copy $copies {
    if {[llength [$copy getBTerms]] > 0 || [fix_loads $copy] >= $::fanout_limit} continue
    set distance [fix_distance $copy $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_fix: no copy of [$net getName] has room for a load"
  }
  return $best
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Every net whose pins change is routed again
set touched [dict create]

proc fix_touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Spares, their tie nets and the tie cells are under dont_touch, which the
# database holds against a change of their pins, so it is lifted for each
proc fix_connect {iterm net} {
  set old [$iterm getNet]
  set held [list [$iterm getInst] $net]
  if {$old ne "NULL"} {
    lappend held $old
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    fix_touch $old
  }
  $iterm connect $net
  fix_touch $net
  puts $::report [format "  %-58s %s -> %s" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
    [expr {$old eq "NULL" ? "none" : [$old getName]}] [$net getName]]
}

proc fix_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco_fix: net $name exists"
  }
  return $net
}

# Spare cells are named spare_<group>_<type>_<n>, and a spare is free while
# its output is on no net
set taken {}

proc fix_spare {master x y} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    if {[lsearch -exact $::taken [$inst getName]] >= 0} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} continue
    lassign [fix_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_fix: no free spare $master"
  }
  lappend ::taken [$best getName]
  puts $::report [format "spare %s (%s), %.1f um away" [$best getName] $master [expr {$best_distance / double($::units)}]]
  return $best
}

# ----------------------------------------------------------------------------
# Cells as they stand
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
source flow/route_layers.tcl
global_route -start_incremental

# ----------------------------------------------------------------------------
# Macro BIST clocks
# ----------------------------------------------------------------------------

# A_BIST_CLK joins A_CLK on its net, and a tree buffer that then drives
# nothing is removed
puts $report "macro BIST clocks"
set removed {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set clock_net [[$inst findITerm A_CLK] getNet]
  set bist_pin [$inst findITerm A_BIST_CLK]
  set leaf [$bist_pin getNet]
  if {$leaf eq $clock_net} continue
  fix_connect $bist_pin $clock_net
  while {$leaf ne "NULL" && [llength [$leaf getITerms]] == 1} {
    set driver [[$leaf getFirstOutput] getInst]
    if {![string match clkbuf_* [$driver getName]]} break
    set next [[$driver findITerm A] getNet]
    puts $report "  removed [$driver getName] ([[$driver getMaster] getName]) and net [$leaf getName]"
    lappend removed [$driver getName]
    dict unset touched [$leaf getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
    fix_touch $next
    set leaf $next
  }
}

# ----------------------------------------------------------------------------
# Ring reset synchronizer on clk
# ----------------------------------------------------------------------------

# Two scan flops beside the core's status handshake, on a free-running clk
# leaf, stitched into the chain just ahead of the status acknowledge
puts $report "ring reset synchronizer"
set ack      [fix_inst {u_config.sts_ack_q$_DFF_PP0_}]
lassign [fix_centre $ack] ax ay
set core_rst [fix_root [[fix_pin [$ack getName] RESET_B] getNet]]
set scan_in  [[fix_pin [$ack getName] SCD] getNet]
set enable   [fix_port scan_en]
set ring_rst [fix_port ring_rst_n]

set leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]] && [fix_loads $net] <= $fanout_limit - 2} {
    lappend leaves $net
  }
}
set leaf ""
foreach net $leaves {
  set distance [fix_distance $net $ax $ay]
  if {$leaf eq "" || $distance < $leaf_distance} {
    set leaf $net
    set leaf_distance $distance
  }
}
if {$leaf eq ""} {
  error "eco_fix: no clk leaf has room for two flops"
}
puts $report [format "clk leaf %s, %d loads, %.1f um away" [$leaf getName] [fix_loads $leaf] [expr {$leaf_distance / double($units)}]]

set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
    set net [[$inst findITerm L_HI] getNet]
    if {$net ne "NULL" && [fix_loads $net] < $fanout_limit} {
      lappend ties $net
    }
  }
}
set tie ""
foreach net $ties {
  set distance [fix_distance $net $ax $ay]
  if {$tie eq "" || $distance < $tie_distance} {
    set tie $net
    set tie_distance $distance
  }
}

set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set meta_q [fix_net u_ring_reset_sync.meta_q]
set sync_q [fix_net u_ring_reset_sync.sync_q]
set sts_rst_n [fix_net sts_rst_n]
set flops {}
foreach {name d q scd} [list {u_ring_reset_sync.meta_q$_DFF_PN0_} $tie $meta_q $scan_in \
                             {u_ring_reset_sync.sync_q$_DFF_PN0_} $meta_q $sync_q $meta_q] {
  set flop [odb::dbInst_create $block $flop_master $name]
  $flop setLocation $ax $ay
  $flop setOrient R0
  $flop setPlacementStatus PLACED
  lappend flops $flop
  fix_connect [$flop findITerm CLK] $leaf
  fix_connect [$flop findITerm RESET_B] [fix_copy $ring_rst $ax $ay]
  fix_connect [$flop findITerm D] $d
  fix_connect [$flop findITerm SCD] $scd
  fix_connect [$flop findITerm SCE] [fix_copy $enable $ax $ay]
  fix_connect [$flop findITerm Q] $q
}
fix_connect [$ack findITerm SCD] $sync_q

# Scan takes the reset from the pin, as in the core's own synchronizer
set mux [fix_spare sg13g2_mux2_1 $ax $ay]
fix_connect [$mux findITerm A0] $sync_q
fix_connect [$mux findITerm A1] [fix_copy $ring_rst $ax $ay]
fix_connect [$mux findITerm S] [fix_copy [fix_port scan_mode] $ax $ay]
fix_connect [$mux findITerm X] $sts_rst_n

# ----------------------------------------------------------------------------
# Status handshake
# ----------------------------------------------------------------------------

# The core side of the handshake takes the ring's reset
puts $report "status handshake"
foreach name {u_config.u_sts_req_sync.meta_q$_DFF_PP0_ u_config.u_sts_req_sync.q$_DFF_PP0_ u_config.sts_ack_q$_DFF_PP0_} {
  fix_connect [fix_pin $name RESET_B] $sts_rst_n
}

# The capture waits for the core to leave reset. Synthesis formed its
# complement as the OR of the acknowledge and the inverted request, which
# is now ANDed with the core reset's inverse
set request [[fix_pin {u_config.u_sts_req_sync.q$_DFF_PP0_} Q] getNet]
set acknowledge [[fix_pin [$ack getName] Q] getNet]
set gates {}
foreach iterm [$acknowledge getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_or2_1"} continue
  set other [[$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]] getNet]
  set driver [$other getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_inv_1" && \
      [[[$driver getInst] findITerm A] getNet] eq $request} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  error "eco_fix: [llength $gates] gates form the capture's complement"
}
set capture_n [[[lindex $gates 0] findITerm X] getNet]
set capture_loads {}
foreach iterm [$capture_n getITerms] {
  if {[$iterm isInputSignal]} {
    lappend capture_loads $iterm
  }
}
puts $report "capture complement [$capture_n getName] from [[lindex $gates 0] getName], [llength $capture_loads] loads"

set capture_old [fix_net u_config.capture_held]
set capture_new [fix_net u_config.capture_n]
set invert [fix_spare sg13g2_inv_1 $ax $ay]
set gate   [fix_spare sg13g2_nand2_1 $ax $ay]
fix_connect [$invert findITerm A] $capture_n
fix_connect [$invert findITerm Y] $capture_old
fix_connect [$gate findITerm A] $capture_old
fix_connect [$gate findITerm B] [fix_copy $core_rst $ax $ay]
fix_connect [$gate findITerm Y] $capture_new
foreach iterm $capture_loads {
  fix_connect $iterm $capture_new
}

# The acknowledge rises only with a capture and falls with the request:
# D = request & (acknowledge | core reset released)
set ack_next_n [fix_net u_config.sts_ack_next_n]
set ack_next   [fix_net u_config.sts_ack_next]
set term   [fix_spare sg13g2_o21ai_1 $ax $ay]
set invert [fix_spare sg13g2_inv_1 $ax $ay]
fix_connect [$term findITerm A1] $acknowledge
fix_connect [$term findITerm A2] [fix_copy $core_rst $ax $ay]
fix_connect [$term findITerm B1] $request
fix_connect [$term findITerm Y] $ack_next_n
fix_connect [$invert findITerm A] $ack_next_n
fix_connect [$invert findITerm Y] $ack_next
fix_connect [$ack findITerm D] $ack_next

# ----------------------------------------------------------------------------
# TAP done synchronizer
# ----------------------------------------------------------------------------

# Cleared by the core reset pin as well as by the TAP reset
puts $report "TAP done synchronizer"
set done_meta [fix_inst {u_tap.u_done_sync.meta_q$_DFF_PN0_}]
lassign [fix_centre $done_meta] tx ty
set tap_rst  [fix_port tap_trst_n]
set core_pin [fix_port rst_n]
set done_rst_n_n [fix_net u_tap.done_rst_n_n]
set done_rst_n   [fix_net u_tap.done_rst_n]
set gate   [fix_spare sg13g2_nand2_1 $tx $ty]
set invert [fix_spare sg13g2_inv_1 $tx $ty]
fix_connect [$gate findITerm A] [fix_copy $tap_rst $tx $ty]
fix_connect [$gate findITerm B] [fix_copy $core_pin $tx $ty]
fix_connect [$gate findITerm Y] $done_rst_n_n
fix_connect [$invert findITerm A] $done_rst_n_n
fix_connect [$invert findITerm Y] $done_rst_n
foreach name {u_tap.u_done_sync.meta_q$_DFF_PN0_ u_tap.u_done_sync.q$_DFF_PN0_} {
  fix_connect [fix_pin $name RESET_B] $done_rst_n
}

# ----------------------------------------------------------------------------
# Placement of the new flops
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[lsearch -exact $flops $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
foreach flop $flops {
  lassign [$flop getLocation] x y
  puts $report [format "placed %s at %.2f %.2f" [$flop getName] [expr {$x / double($units)}] [expr {$y / double($units)}]]
  foreach iterm [$flop getITerms] {
    fix_touch [$iterm getNet]
  }
}
puts $report "cells added: [llength $flops], removed: [llength $removed], spares used: [llength $taken]"

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

dict for {name net} $touched {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets routed again: [dict size $touched]"
set names [open $env(REPORTS)/touched_nets.txt w]
puts $names [join [lsort [dict keys $touched]] "\n"]
close $names
global_route -end_incremental

detailed_route -output_drc $env(REPORTS)/eco_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
filler_placement $env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $env(REPORTS)/eco_antennas.log

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Nominal extraction scaled to the corners, as in the last timing repair
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
set nominal $env(REPORTS)/eco_after.spef
write_spef $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $nominal > $env(REPORTS)/eco_after_$corner.spef
  read_spef -corner $corner $env(REPORTS)/eco_after_$corner.spef
}
puts $report [format "after  setup %.3f ns (%d endpoints failing), hold %.3f ns (%d failing)" \
  [sta::worst_slack -max] [sta::endpoint_violation_count max] [sta::worst_slack -min] [sta::endpoint_violation_count min]]

close $report
write_db $env(OUT)
