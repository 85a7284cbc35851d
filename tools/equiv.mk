# ============================================================================
# equiv.mk  eqcheck of the placed netlist against the RTL
# ============================================================================

EQUIV_EXE   := $(shell command -v eqcheck)
EQUIV_STAGE := 3_3_place_gp
EQUIV_LIBS   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# eqcheck refuses a path through the build link and inputs in its working
# folder, so it runs in the real flow folder and reads from folders below
EQUIV_HOME = $(shell realpath -m $(FLOW_BUILD))
EQUIV_DIR  = $(EQUIV_HOME)/equiv

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# The reference holds x where the RTL leaves a value open, so an x of the
# reference may take any value. The three clocks are asynchronous, which
# the pulse and crossing rules cannot take, so they are off
comma := ,
define EQUIV_JOB
input_paths:
  - ['equiv/reference.v', 'equiv/reference.v.boxes']
  - ['equiv/netlist.v', 'equiv/reference.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'ring_clk', 'tap_tck']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['synth/stages']
threads: $(THREADS)
budget_wall_s: 900
report_json: equiv/report.json
endef

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The scan chains are stitched in the layout, so scan_out leaves the
# reference and a copy of the netlist, and scan_en and scan_mode stay low
equiv-place: $(NETLISTS)/$(EQUIV_STAGE).v $(NETLIST) | $(EQUIV_DIR)
	$(SYNTH_EXE) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/reference.v $(RTL) > $(EQUIV_DIR)/reference.log 2>&1
	perl -0pe 's/,\n\s*scan_out\);/);/; s/\n\s*scan_out,//; s/^ output (\[\d+:\d+\] )?scan_out;/ wire $$1scan_out;/m' \
	  $< > $(EQUIV_DIR)/netlist.v
	@! grep -q "output.* scan_out;" $(EQUIV_DIR)/netlist.v
	$(file > $(EQUIV_DIR)/job.yaml,$(EQUIV_JOB))
	@start=$$(date +%s); \
	cd $(EQUIV_HOME) && $(EQUIV_EXE) --config equiv/job.yaml > equiv/eqcheck.log 2>&1; \
	status=$$?; \
	tail -5 equiv/eqcheck.log; \
	echo "equiv-place: eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

$(EQUIV_DIR):
	mkdir -p $@

.PHONY: equiv-place
