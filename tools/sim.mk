# ============================================================================
# sim.mk  Poppy runs of scan shift, reset, memory BIST and clock gates
# ============================================================================

SIM_EXE     := $(shell command -v poppy)
SIM_NETLIST ?= $(FINAL_NETLIST)
SIM_DIR     := build/ownsim
SIM_THREADS := 2
SIM_TIMEOUT := 1800

# Cell and macro models where the kit keeps them. The scripts read only the
# port directions, the simulator reads the primitives and the macro core too
SIM_CELLS       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_PORT_MODELS = $(SIM_CELLS)/sg13g2_stdcell.v $(foreach m,$(SRAMS),$(SRAM_DIR)/verilog/$(m).v)
SIM_MODELS      = $(SIM_PORT_MODELS) $(SIM_CELLS)/sg13g2_udp.v \
                  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The macros run their FUNCTIONAL view and the cells run at zero delay, so
# these runs check function and not timing. Every run is four-state and
# starts from unknown register values
SIM_FLAGS := +define+FUNCTIONAL -nospecify --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

SCAN_TRACE    := python3 scripts/scan_chains.py
NETLIST_SPOIL := python3 scripts/spoil_netlist.py

comma := ,

.PHONY: check-scan check-scan-bad check-reset check-reset-bad check-bist check-bist-bad check-gates check-gates-bad

# ----------------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------------

# $(call sim_run,TOP,NETLIST,ARGUMENTS,LOG): exit status of one run
sim_run = timeout $(SIM_TIMEOUT) $(SIM_EXE) sim $(SIM_FLAGS) $(SIM_MODELS) $(2) tb/$(1).sv \
          --top $(1) $(3) > $(4) 2>&1

# $(call sim_verdict,CHECK,CONDITION,FIGURE): one line in build/ownsim/CHECK.txt,
# and the recipe fails unless the shell condition holds
sim_verdict = if $(2); then word=PASS; else word=FAIL; fi; \
              echo "$$word  $(1)  $(SIM_NETLIST)  $(3)  $$(( $$(date +%s) - start )) s" | tee $(SIM_DIR)/$(1).txt; \
              [ $$word = PASS ]

$(SIM_DIR):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Chain lengths are traced in the netlist and then timed by a marker
check-scan: $(SIM_NETLIST) | $(SIM_DIR)
	@test -x "$(SIM_EXE)"
	@rm -f $(SIM_DIR)/$@.txt $(SIM_DIR)/chains.f
	@start=$$(date +%s); \
	$(SCAN_TRACE) $(SIM_NETLIST) $(SIM_PORT_MODELS) --plusargs $(SIM_DIR)/chains.f --report $(SIM_DIR)/chains.txt > $(SIM_DIR)/scan_trace.log 2>&1; \
	traced=$$?; \
	cat $(SIM_DIR)/scan_trace.log; \
	status=1; \
	if [ $$traced -eq 0 ]; then \
	  $(call sim_run,gdc_scan_tb,$(SIM_NETLIST),-f $(SIM_DIR)/chains.f,$(SIM_DIR)/scan.log); \
	  status=$$?; \
	fi; \
	grep -s -E "^chain [0-9] .*measured|ERROR|FATAL" $(SIM_DIR)/scan.log | head -20; \
	result=$$(grep -s -m 1 -o "SCAN PASS.*" $(SIM_DIR)/scan.log | cut -c 12-); \
	$(call sim_verdict,$@,[ $$traced -eq 0 ] && [ $$status -eq 0 ] && [ -n "$$result" ],$${result:-trace exit $$traced$(comma) simulation exit $$status})

# One flop in the middle of chain 3 is bypassed. The trace must miss it and
# the simulation, given the good chain lengths, must time the marker short
check-scan-bad: $(SIM_NETLIST) | $(SIM_DIR)
	@test -x "$(SIM_EXE)"
	@rm -f $(SIM_DIR)/$@.txt
	@rm -f $(SIM_DIR)/scan_bad.v $(SIM_DIR)/chains_good.f
	@start=$$(date +%s); \
	$(SCAN_TRACE) $(SIM_NETLIST) $(SIM_PORT_MODELS) --plusargs $(SIM_DIR)/chains_good.f > $(SIM_DIR)/scan_bad_good_trace.log 2>&1; \
	good=$$?; \
	$(NETLIST_SPOIL) $(SIM_NETLIST) $(SIM_DIR)/scan_bad.v $(SIM_PORT_MODELS) --bypass-scan 3; \
	spoilt=$$?; \
	$(SCAN_TRACE) $(SIM_DIR)/scan_bad.v $(SIM_PORT_MODELS) > $(SIM_DIR)/scan_bad_trace.log 2>&1; \
	traced=$$?; \
	$(call sim_run,gdc_scan_tb,$(SIM_DIR)/scan_bad.v,-f $(SIM_DIR)/chains_good.f,$(SIM_DIR)/scan_bad.log); \
	status=$$?; \
	grep -s -m 2 "fault:" $(SIM_DIR)/scan_bad_trace.log; \
	grep -s -m 1 "marker took" $(SIM_DIR)/scan_bad.log; \
	$(call sim_verdict,$@,[ $$good -eq 0 ] && [ $$spoilt -eq 0 ] && [ $$traced -ne 0 ] && [ $$status -ne 0 ] \
	  && grep -q "is on no chain" $(SIM_DIR)/scan_bad_trace.log && grep -q "marker took" $(SIM_DIR)/scan_bad.log,bypassed flop caught by the trace and the simulation)

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# The netlist and the RTL both start unknown and must show every control
# output known from the end of its own reset
check-reset: $(SIM_NETLIST) | $(SIM_DIR)
	@test -x "$(SIM_EXE)"
	@rm -f $(SIM_DIR)/$@.txt
	@start=$$(date +%s); \
	$(call sim_run,gdc_reset_tb,$(SIM_NETLIST),+scope=netlist,$(SIM_DIR)/reset.log); \
	status=$$?; \
	$(call sim_run,gdc_reset_tb,$(sort $(wildcard rtl/*.sv)),+scope=rtl,$(SIM_DIR)/reset_rtl.log); \
	status_rtl=$$?; \
	grep -s -h -E "^samples|RESET|ERROR|FATAL" $(SIM_DIR)/reset.log $(SIM_DIR)/reset_rtl.log | head -30; \
	result=$$(grep -s -m 1 -o "RESET PASS  netlist.*" $(SIM_DIR)/reset.log | cut -c 22-); \
	$(call sim_verdict,$@,[ $$status -eq 0 ] && [ $$status_rtl -eq 0 ] && [ -n "$$result" ] && grep -q "RESET PASS  rtl" $(SIM_DIR)/reset_rtl.log,$${result:-netlist exit $$status$(comma) RTL exit $$status_rtl})

# The flop behind ring_sdo loses its reset, so ring_sdo must stay unknown
check-reset-bad: $(SIM_NETLIST) | $(SIM_DIR)
	@test -x "$(SIM_EXE)"
	@rm -f $(SIM_DIR)/$@.txt $(SIM_DIR)/reset_bad.v
	@start=$$(date +%s); \
	$(NETLIST_SPOIL) $(SIM_NETLIST) $(SIM_DIR)/reset_bad.v $(SIM_PORT_MODELS) --drop-reset ring_sdo; \
	spoilt=$$?; \
	$(call sim_run,gdc_reset_tb,$(SIM_DIR)/reset_bad.v,+scope=netlist,$(SIM_DIR)/reset_bad.log); \
	status=$$?; \
	grep -s -m 1 "ring_sdo is" $(SIM_DIR)/reset_bad.log; \
	$(call sim_verdict,$@,[ $$spoilt -eq 0 ] && [ $$status -ne 0 ] \
	  && grep -q "ring_sdo is x" $(SIM_DIR)/reset_bad.log && grep -q "RESET FAIL" $(SIM_DIR)/reset_bad.log,unreset ring_sdo caught)

# ----------------------------------------------------------------------------
# Memory BIST
# ----------------------------------------------------------------------------

# A clean run with all 16 macros passing, then one run for each macro with a
# bit of its read data stuck (at 0 on even macros, at 1 on odd ones), where
# exactly that macro's fail bit must be set
check-bist: $(SIM_NETLIST) | $(SIM_DIR)
	@test -x "$(SIM_EXE)"
	@rm -f $(SIM_DIR)/$@.txt $(SIM_DIR)/bist_fault_*.log
	@start=$$(date +%s); \
	$(call sim_run,gdc_bist_tb,$(SIM_NETLIST),+define+NETLIST,$(SIM_DIR)/bist.log); \
	status=$$?; \
	grep -s -E "^macro|BIST|ERROR|FATAL" $(SIM_DIR)/bist.log; \
	caught=0; \
	for macro in $$(seq 0 15); do \
	  $(call sim_run,gdc_bist_tb,$(SIM_NETLIST),+define+NETLIST +fault_macro=$$macro +fault_value=$$((macro % 2)),$(SIM_DIR)/bist_fault_$$macro.log) && \
	  grep -q "BIST PASS" $(SIM_DIR)/bist_fault_$$macro.log && caught=$$((caught + 1)); \
	  grep -h "BIST" $(SIM_DIR)/bist_fault_$$macro.log; \
	done; \
	result=$$(grep -s -m 1 -o "BIST PASS  netlist.*" $(SIM_DIR)/bist.log | cut -c 21-); \
	$(call sim_verdict,$@,[ $$status -eq 0 ] && [ -n "$$result" ] && [ $$caught -eq 16 ],$${result:-clean run exit $$status}$(comma) forced faults caught in $$caught of 16 macros)

# The pass and fail reading must fail both ways: a fault that the bench is
# not told of, and a fault that the bench expects but is not there
check-bist-bad: $(SIM_NETLIST) | $(SIM_DIR)
	@test -x "$(SIM_EXE)"
	@rm -f $(SIM_DIR)/$@.txt
	@start=$$(date +%s); \
	$(call sim_run,gdc_bist_tb,$(SIM_NETLIST),+define+NETLIST +fault_macro=9 +expect_fail=0,$(SIM_DIR)/bist_bad_unexpected.log); \
	unexpected=$$?; \
	$(call sim_run,gdc_bist_tb,$(SIM_NETLIST),+define+NETLIST +expect_fail=200,$(SIM_DIR)/bist_bad_missing.log); \
	missing=$$?; \
	grep -s -h -m 1 "fail bits" $(SIM_DIR)/bist_bad_unexpected.log $(SIM_DIR)/bist_bad_missing.log; \
	$(call sim_verdict,$@,[ $$unexpected -ne 0 ] && [ $$missing -ne 0 ] && grep -q "fail bits 0200$(comma) expected 0000" $(SIM_DIR)/bist_bad_unexpected.log && grep -q "fail bits 0000$(comma) expected 0200" $(SIM_DIR)/bist_bad_missing.log,unexpected and missing fail bits caught)

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

GATE_RUNS     := idle half reset_ring
GATE_NETLISTS := $(NETLIST) $(SIM_NETLIST)

# $(call gate_verdict,LOG): the run passed, with no error of the probes
gate_verdict = { [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(1) && ! grep -q -E "BENCH FAIL|^ERROR" $(1); }

# The testbench's probe build on the synthesized and the final netlist, in
# the runs where the clock gate rules of the specification apply
check-gates: $(GATE_NETLISTS) | $(SIM_DIR)
	@test -x "$(SIM_EXE)"
	@rm -f $(SIM_DIR)/$@.txt $(SIM_DIR)/gates_*.log
	@start=$$(date +%s); \
	passed=0; \
	for netlist in $(GATE_NETLISTS); do \
	  for run in $(GATE_RUNS); do \
	    log=$(SIM_DIR)/gates_$$(basename $$netlist .v)_$$run.log; \
	    $(call sim_run,gdc_tb,$$netlist tb/gdc_gate_probes.sv tb/gdc_enable_probes.sv,+define+GDC_PROBES +test=$$run +probe_counts,$$log); \
	    status=$$?; \
	    if $(call gate_verdict,$$log); then passed=$$((passed + 1)); word=pass; else word=FAIL; fi; \
	    echo "$$netlist $$run $$word: $$(grep -s -m 1 "^clock gate probes" $$log)"; \
	    grep -s -m 3 -E "^ERROR|BENCH FAIL" $$log; \
	  done; \
	done; \
	$(call sim_verdict,$@,[ $$passed -eq 6 ],gate rules held in $$passed of 6 runs)

# Lane 0's gate enable is tied high in a copy of the final netlist, so its
# clock runs while the block is idle
check-gates-bad: $(SIM_NETLIST) | $(SIM_DIR)
	@test -x "$(SIM_EXE)"
	@rm -f $(SIM_DIR)/$@.txt $(SIM_DIR)/gates_bad.v
	@start=$$(date +%s); \
	$(NETLIST_SPOIL) $(SIM_NETLIST) $(SIM_DIR)/gates_bad.v $(SIM_PORT_MODELS) --open-gate "lane[0].u_lane.u_gate"; \
	spoilt=$$?; \
	$(call sim_run,gdc_tb,$(SIM_DIR)/gates_bad.v tb/gdc_gate_probes.sv tb/gdc_enable_probes.sv,+define+GDC_PROBES +test=idle,$(SIM_DIR)/gates_bad.log); \
	status=$$?; \
	grep -s -m 1 "clock gate lane" $(SIM_DIR)/gates_bad.log; \
	$(call sim_verdict,$@,[ $$spoilt -eq 0 ] && ! $(call gate_verdict,$(SIM_DIR)/gates_bad.log) \
	  && grep -q "clock gate lane.0..u_lane.u_gate pulsed" $(SIM_DIR)/gates_bad.log,open lane gate caught)
