# ============================================================================
# proofs.mk  eqcheck proofs of surviving mutants from reset
# ============================================================================

PROOF_HOME    := build/proofs
PROOF_LIBS     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
PROOF_THREADS := 4
PROOF_WALL    := 1200
PROOF_SOURCES  = $(RTL) $(wildcard tb/proofs/*.sv)

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Each patch is checked in the smallest unit whose inputs are all ports or
# held by the specifications. Functional operation holds scan_mode and
# scan_en low, and each reset is held for the first clock tick only
PROOF_SCAN      := scan_mode: 0, scan_en: 0
PROOF_CORE      := 'clk'
PROOF_CORE_RESET = rst_n: 0
PROOF_ALL       := 'clk', 'ring_clk', 'tap_tck'
PROOF_ALL_RESET  = rst_n: 0, ring_rst_n: 0, tap_trst_n: 0

# Mutant 110 in the reset synchronizer and golden unit, then in the block
PROOF_PATCH_start_110 := mutant_110
PROOF_TOP_start_110   := gdc_proof_start
PROOF_HELD_start_110  := $(PROOF_SCAN)
PROOF_CLOCK_start_110 := $(PROOF_CORE)
PROOF_RESET_start_110 := $(PROOF_CORE_RESET)

PROOF_PATCH_gdc_110 := mutant_110
PROOF_TOP_gdc_110   := gdc
PROOF_HELD_gdc_110  := $(PROOF_SCAN)
PROOF_CLOCK_gdc_110 := $(PROOF_ALL)
PROOF_RESET_gdc_110 := $(PROOF_ALL_RESET)

# Mutant 29 in the unit that makes the offset and the unit that uses it
PROOF_PATCH_offset_29 := mutant_29
PROOF_TOP_offset_29   := gdc_proof_offset
PROOF_HELD_offset_29  := scan_en: 0
PROOF_CLOCK_offset_29 := $(PROOF_CORE)
PROOF_RESET_offset_29 := $(PROOF_CORE_RESET)

# take_q reset to 1 raises gold_take at the unit's port in the first cycle
# after the reset, so the check must answer 1
PROOF_PATCH_bad_take := bad_take_reset
PROOF_TOP_bad_take   := gdc_proof_start
PROOF_HELD_bad_take  := $(PROOF_SCAN)
PROOF_CLOCK_bad_take := $(PROOF_CORE)
PROOF_RESET_bad_take := $(PROOF_CORE_RESET)

PROOFS := gdc_110 offset_29

# $(call proof,NAME): eqcheck's exit status
proof = tools/proof.sh $(1) $(PROOF_TOP_$(1)) tb/proofs/$(PROOF_PATCH_$(1)).patch "$(PROOF_HELD_$(1))" \
        "$(PROOF_CLOCK_$(1))" "$(PROOF_RESET_$(1))" $(PROOF_HOME) "$(PROOF_LIBS)" \
        $(PROOF_THREADS) $(PROOF_WALL) $(PROOF_SOURCES)

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# One proof alone
proof-%:
	@$(call proof,$*)

# Every proof, one after the other, each run even if one before gave no
# answer. Only exit 0 is a proof
proofs:
	@failed=0; \
	$(foreach name,$(PROOFS),$(call proof,$(name)) || failed=1;) \
	cat $(foreach name,$(PROOFS),$(PROOF_HOME)/$(name)/result.txt) > $(PROOF_HOME)/proofs.txt; \
	exit $$failed

proofs-bad:
	@$(call proof,bad_take); \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "proofs-bad: the bad input was told apart"; \
	else echo "proofs-bad: exit $$status, expected 1"; exit 1; fi

.PHONY: proofs proofs-bad

# ----------------------------------------------------------------------------
# Offset range
# ----------------------------------------------------------------------------

# eqcheck found no relation for mutant 29, so a property check of the open
# tools bounds the offsets that reach the compare instead. The mutant differs
# from the RTL only at whole offsets of -4, below every bound proved here.
# The job names its files from the root of the work tree
RANGE_SBY  := tb/proofs/offset_range.sby
RANGE_BAD  := $(PROOF_HOME)/offset_range_bad

offset-range:
	@mkdir -p $(PROOF_HOME)
	@start=$$(date +%s); \
	sby -f $(RANGE_SBY) -d $(PROOF_HOME)/offset_range > /dev/null 2>&1; \
	status=$$?; \
	tail -1 $(PROOF_HOME)/offset_range/logfile.txt; \
	echo "offset-range: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# current_x reset to -13 breaks the bound right after the reset. The engine
# writes no trace of a multiclock model, so the run ends in error after FAIL
offset-range-bad:
	@rm -rf $(RANGE_BAD)
	@mkdir -p $(RANGE_BAD)/tb
	@cp -r rtl $(RANGE_BAD)/rtl
	@cp -r tb/proofs $(RANGE_BAD)/tb/proofs
	@patch -d $(RANGE_BAD) -p1 < tb/proofs/bad_current_reset.patch > /dev/null
	@cd $(RANGE_BAD) && sby -f $(RANGE_SBY) -d run > /dev/null 2>&1; \
	status=$$?; \
	grep -m 1 "returned" $(RANGE_BAD)/run/logfile.txt; \
	if [ $$status -ne 0 ] && grep -q "returned FAIL" $(RANGE_BAD)/run/logfile.txt; then \
	  echo "offset-range-bad: the offset reset to -13 broke the bound"; \
	else echo "offset-range-bad: exit $$status, expected a failed bound"; exit 1; fi

.PHONY: offset-range offset-range-bad
