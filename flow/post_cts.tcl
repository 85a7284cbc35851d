# ============================================================================
# post_cts.tcl  Constraints read against the tree, then timing repair
# ============================================================================

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(GDC_SDC)

# Macro clocks ahead of their writers
# The tree builder balances each macro's clock pin with the registers of its
# gated branch, so a macro was clocked after the lane registers that write it
# and its long input hold was met with buffer chains. Each macro's clock pins
# are moved up its branch to the highest net of the same polarity, which
# clocks the macro earlier and also gives its read path that time. A_BIST_CLK
# moves with A_CLK because the macro reads from it in BIST, while its Liberty
# times every read from A_CLK
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set clock_pin [$inst findITerm A_CLK]
  set bist_pin [$inst findITerm A_BIST_CLK]
  set branch [$clock_pin getNet]
  set net $branch
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      break
    }
    if {[string match *_inv_* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$inversions % 2 == 0} {
      set branch $net
    }
  }
  if {$branch ne [$clock_pin getNet]} {
    puts "macro clock: [$inst getName] moved from [[$clock_pin getNet] getName] to [$branch getName]"
    $clock_pin disconnect
    $clock_pin connect $branch
  }
  set leaf [$bist_pin getNet]
  if {$leaf ne $branch} {
    $bist_pin disconnect
    $bist_pin connect $branch
  }

  # Tree buffers left driving nothing go
  while {$leaf ne "NULL" && $leaf ne $branch && [llength [$leaf getITerms]] == 1} {
    set driver [[$leaf getFirstOutput] getInst]
    if {![string match clkbuf_* [$driver getName]]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    puts "macro clock: [$driver getName] removed with net [$leaf getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
    set leaf $next
  }
}
estimate_parasitics -placement

repair_timing_helper

# The BIST enable is constant under the case analysis of every mode, so the
# estimate gives its net no wire and no repair sees its slew at the far
# golden macros. Its case analysis is lifted for a new estimate and one
# design repair, then set again
set bist_enable [get_pins {u_mbist.bist_en_q$*/Q}]
unset_case_analysis $bist_enable
estimate_parasitics -placement
repair_design
set_case_analysis 0 $bist_enable
estimate_parasitics -placement

detailed_placement
check_placement -verbose
