# ============================================================================
# synth.tcl  gatesyn synthesis of gdc at the slow corner
# ============================================================================

set out_dir   $env(GDC_SYNTH_OUT)
set cell_dir  $env(GDC_SYNTH_PLATFORM)
set sram_dir  $env(GDC_SYNTH_SRAM)

set_thread_count $env(GDC_SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first Liberty sets the units, so the cells come before the macros
read_liberty $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $env(GDC_SYNTH_MACROS) {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# Without the LEF the estimate falls back on the library's wire load model
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
foreach macro $env(GDC_SYNTH_MACROS) {
  read_lef $sram_dir/lef/$macro.lef
}

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or duplicate ones
# stay, so that the RTL checks and the equivalence checker can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $env(GDC_SYNTH_TOP) {*}$env(GDC_SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(GDC_SYNTH_SDC)

# Instantiated clock gates stay, also where their enable is constant
set_dont_touch [get_cells -hierarchical *.u_cell]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The inner stages guide the equivalence checker and leave the netlist as is
synthesize -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_estimate               > $out_dir/estimate.rpt
report_checks -path_count 20  > $out_dir/paths.rpt

write_netlist $out_dir/$env(GDC_SYNTH_TOP).v
