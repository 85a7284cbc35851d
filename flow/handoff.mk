# ============================================================================
# handoff.mk  Views of the routed block for chip integration
# ============================================================================

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF := build/handoff
MODES   := func shift mbist

handoff: $(HANDOFF)/gdc.gds $(HANDOFF)/gdc.spef $(foreach c,slow typ fast,$(HANDOFF)/gdc_$(c).lib) \
         $(foreach m,$(MODES),$(HANDOFF)/gdc_$(m).sdc)

$(HANDOFF)/gdc.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/gdc.spef: $(RESULTS)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(RESULTS)/6_final.spef $@

# Timing view of a corner: $(call view,CORNER,LIBERTY FILES)
define view
$(HANDOFF)/gdc_$(1).lib: $(RESULTS)/6_final.odb flow/handoff.tcl $(SDC_FILES)
	@mkdir -p $(HANDOFF)
	LIBS="$(2)" ODB=$(CURDIR)/$$< SDC=$(FLOW_SDC) SPEF=$(CURDIR)/$(RESULTS)/6_final.spef CORNER=$(1) \
	  OUT=$(CURDIR)/$(HANDOFF) $$(call layout,flow/handoff.tcl,$(HANDOFF)/gdc_$(1).log)
endef

$(eval $(call view,slow,$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)))
$(eval $(call view,typ,$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)))
$(eval $(call view,fast,$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)))

$(HANDOFF)/gdc.lef $(HANDOFF)/gdc.v: $(HANDOFF)/gdc_slow.lib

$(HANDOFF)/gdc_%.sdc: $(RESULTS)/6_final.odb flow/handoff_sdc.tcl $(SDC_FILES)
	@mkdir -p $(HANDOFF)
	LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)" ODB=$(CURDIR)/$< \
	  SDC=constraints/$*.sdc MODE=$* OUT=$(CURDIR)/$(HANDOFF) $(call layout,flow/handoff_sdc.tcl,$(HANDOFF)/gdc_$*.sdc.log)
