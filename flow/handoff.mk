# ============================================================================
# handoff.mk  Views of the routed block for chip integration
# ============================================================================

HANDOFF      := $(FLOW_BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs

.PHONY: handoff handoff-gds handoff-lef handoff-netlist handoff-spef handoff-lib handoff-sdc \
        check-views check-views-bad check-abstract check-abstract-bad check-antenna check-antenna-bad

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

TIMING_VIEWS := slow typ fast

VIEW_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
VIEW_LIBS_typ  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
VIEW_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# The platform's extraction rules hold one model (index 0, nominal), so one
# SPEF is written and every timing view is built on it
RC_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
RC_CORNERS := nom

RC_INDEX_nom := 0

VIEW_RC_slow := nom
VIEW_RC_typ  := nom
VIEW_RC_fast := nom

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------

# func and mbist take the core clock of each grade, and shift keeps its own
# 50 ns clocks in both. The Makefile exports the flow's GDC_CLK_PERIOD into
# every recipe, so each view sets it or removes it itself
GRADES           := 133 160
GRADE_PERIOD_133 := 7.518
GRADE_PERIOD_160 := 6.250
GRADED_MODES     := func mbist

SDC_VIEWS := $(foreach m,$(GRADED_MODES),$(foreach g,$(GRADES),gdc_$(m)_$(g))) gdc_shift

SDC_MODE_gdc_shift   := shift
SDC_PERIOD_gdc_shift :=
$(foreach m,$(GRADED_MODES),$(foreach g,$(GRADES),$(eval SDC_MODE_gdc_$(m)_$(g) := $(m))))
$(foreach m,$(GRADED_MODES),$(foreach g,$(GRADES),$(eval SDC_PERIOD_gdc_$(m)_$(g) := $(GRADE_PERIOD_$(g)))))

# One Liberty view per corner serves both grades. Its arcs (setup and hold
# at the clock pin, clock to output) follow from the paths and not from the
# period, and views written at 7.518 ns came out the same byte for byte. They
# are written at the 160 MHz clock that the layout was closed at, and
# check-views reads them with that grade's SDC view
LIBERTY_GRADE  := 160
LIBERTY_PERIOD := $(GRADE_PERIOD_$(LIBERTY_GRADE))

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

# The root Makefile defines its key after this file is read, so the views
# carry their own copy: $(call view_key,NAME,CONTENT,PREREQUISITES,TEXT)
define view_key
$(KEYS)/$(1).key: $(3) FORCE
	@mkdir -p $(KEYS)
	@{ sha256sum $(2); echo "$(4)"; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call view_key,handoff_db,$(FINAL_RESULTS)/6_final.odb,$(FINAL_RESULTS)/6_final.odb,$(TOOL_VERSIONS)))
$(eval $(call view_key,handoff_gds,$(FINAL_RESULTS)/6_final.gds,$(FINAL_RESULTS)/6_final.gds))
$(eval $(call view_key,handoff_lef,$(KEYS)/handoff_db.key flow/handoff_lef.tcl,$(KEYS)/handoff_db.key))
$(eval $(call view_key,handoff_netlist,$(KEYS)/handoff_db.key flow/handoff_netlist.tcl,$(KEYS)/handoff_db.key))

$(foreach r,$(RC_CORNERS),$(eval $(call view_key,handoff_spef_$(r), \
  $(KEYS)/handoff_db.key flow/handoff_spef.tcl $(RC_RULES),$(KEYS)/handoff_db.key,$(RC_INDEX_$(r)))))

$(foreach c,$(TIMING_VIEWS),$(eval $(call view_key,handoff_lib_$(c), \
  $(KEYS)/handoff_db.key $(KEYS)/handoff_spef_$(VIEW_RC_$(c)).key flow/handoff.tcl $(SDC_FILES) $(VIEW_LIBS_$(c)), \
  $(KEYS)/handoff_db.key $(HANDOFF)/gdc_$(VIEW_RC_$(c)).spef,$(LIBERTY_PERIOD))))

$(foreach v,$(SDC_VIEWS),$(eval $(call view_key,handoff_sdc_$(v), \
  $(KEYS)/handoff_db.key $(KEYS)/handoff_spef_$(VIEW_RC_slow).key flow/handoff_sdc.tcl $(SDC_FILES) $(VIEW_LIBS_slow), \
  $(KEYS)/handoff_db.key $(HANDOFF)/gdc_$(VIEW_RC_slow).spef,$(SDC_MODE_$(v)) $(SDC_PERIOD_$(v)))))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

handoff: handoff-gds handoff-lef handoff-netlist handoff-spef handoff-lib handoff-sdc

handoff-gds:     $(HANDOFF)/gdc.gds
handoff-lef:     $(HANDOFF)/gdc.lef
handoff-netlist: $(HANDOFF)/gdc.v
handoff-spef:    $(foreach r,$(RC_CORNERS),$(HANDOFF)/gdc_$(r).spef)
handoff-lib:     $(foreach c,$(TIMING_VIEWS),$(HANDOFF)/gdc_$(c).lib)
handoff-sdc:     $(foreach v,$(SDC_VIEWS),$(HANDOFF)/$(v).sdc)

# Each recipe writes beside its target and renames at the end, so that a
# session that stops halfway leaves no view behind that make takes as built

# GDS with the SRAM layouts, as the flow merged it
$(HANDOFF)/gdc.gds: $(KEYS)/handoff_gds.key
	@mkdir -p $(dir $@)
	cp $(FINAL_RESULTS)/6_final.gds $@.new
	mv $@.new $@

# Abstract
$(HANDOFF)/gdc.lef: $(KEYS)/handoff_lef.key
	@mkdir -p $(HANDOFF_LOGS)
	ODB=$(CURDIR)/$(FINAL_RESULTS)/6_final.odb OUT=$(CURDIR)/$@.new \
	  $(call layout,flow/handoff_lef.tcl,$(HANDOFF_LOGS)/gdc_lef.log)
	mv $@.new $@

# Netlist
$(HANDOFF)/gdc.v: $(KEYS)/handoff_netlist.key
	@mkdir -p $(HANDOFF_LOGS)
	ODB=$(CURDIR)/$(FINAL_RESULTS)/6_final.odb OUT=$(CURDIR)/$@.new \
	  $(call layout,flow/handoff_netlist.tcl,$(HANDOFF_LOGS)/gdc_netlist.log)
	mv $@.new $@

# Parasitics of one RC model: $(call spef_view,RC)
define spef_view
$(HANDOFF)/gdc_$(1).spef: $(KEYS)/handoff_spef_$(1).key
	@mkdir -p $(HANDOFF_LOGS)
	ODB=$(CURDIR)/$(FINAL_RESULTS)/6_final.odb RULES=$(RC_RULES) RC_INDEX=$(RC_INDEX_$(1)) OUT=$(CURDIR)/$$@.new \
	  $$(call layout,flow/handoff_spef.tcl,$(HANDOFF_LOGS)/gdc_$(1)_spef.log)
	mv $$@.new $$@
endef

$(foreach r,$(RC_CORNERS),$(eval $(call spef_view,$(r))))

# Timing model of one corner, one session each: $(call timing_view,CORNER)
define timing_view
$(HANDOFF)/gdc_$(1).lib: $(KEYS)/handoff_lib_$(1).key
	@mkdir -p $(HANDOFF_LOGS)
	GDC_CLK_PERIOD=$(LIBERTY_PERIOD) LIBS="$(VIEW_LIBS_$(1))" ODB=$(CURDIR)/$(FINAL_RESULTS)/6_final.odb SDC=$(FLOW_SDC) \
	  SPEF=$(CURDIR)/$(HANDOFF)/gdc_$(VIEW_RC_$(1)).spef LIBRARY=gdc_$(1) OUT=$(CURDIR)/$$@.new \
	  $$(call layout,flow/handoff.tcl,$(HANDOFF_LOGS)/gdc_$(1)_lib.log)
	mv $$@.new $$@
endef

$(foreach c,$(TIMING_VIEWS),$(eval $(call timing_view,$(c))))

# Constraints of one mode at one grade, written flat at the slow corner:
# $(call sdc_view,VIEW)
define sdc_view
$(HANDOFF)/$(1).sdc: $(KEYS)/handoff_sdc_$(1).key
	@mkdir -p $(HANDOFF_LOGS)
	$(if $(SDC_PERIOD_$(1)),GDC_CLK_PERIOD=$(SDC_PERIOD_$(1)),env -u GDC_CLK_PERIOD) \
	  LIBS="$(VIEW_LIBS_slow)" ODB=$(CURDIR)/$(FINAL_RESULTS)/6_final.odb SDC=constraints/$(SDC_MODE_$(1)).sdc \
	  SPEF=$(CURDIR)/$(HANDOFF)/gdc_$(VIEW_RC_slow).spef OUT=$(CURDIR)/$$@.new \
	  $$(call layout,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1)_sdc.log)
	mv $$@.new $$@
endef

$(foreach v,$(SDC_VIEWS),$(eval $(call sdc_view,$(v))))

# ----------------------------------------------------------------------------
# Integration check
# ----------------------------------------------------------------------------

VIEW_CHECK = python3 scripts/check_views.py --views $(HANDOFF) --def $(FINAL_DEF) \
	--config signoff/$(DESIGN)_block.toml --macro-lefs "$(ADDITIONAL_LEFS)" --rc $(VIEW_RC_slow) \
	--grades "$(foreach g,$(GRADES),$(g):$(GRADE_PERIOD_$(g)))" --liberty-grade $(LIBERTY_GRADE) \
	--slow-libs "$(VIEW_LIBS_slow)" --typ-libs "$(VIEW_LIBS_typ)" --fast-libs "$(VIEW_LIBS_fast)"

check-views: handoff $(FINAL_DEF)
	$(VIEW_CHECK) --reports $(CHECKS)/views

# An abstract with the golden stream's valid pin moved to the west edge
# must fail the check
check-views-bad: $(HANDOFF)/gdc.lef $(HANDOFF)/gdc.v $(FINAL_DEF)
	@mkdir -p $(CHECKS)/views_bad
	python3 flow/spoil_abstract.py $(HANDOFF)/gdc.lef $(CHECKS)/views_bad/gdc.lef
	@if $(VIEW_CHECK) --reports $(CHECKS)/views_bad --lef $(CHECKS)/views_bad/gdc.lef --only lef \
	    > $(CHECKS)/views_bad/check.txt 2>&1; then \
	  cat $(CHECKS)/views_bad/check.txt; echo "check-views-bad: the spoilt abstract passed"; exit 1; \
	fi
	@grep "gold_tvalid" $(CHECKS)/views_bad/check.txt
	@echo "check-views-bad: the spoilt abstract failed, as it must"

# ----------------------------------------------------------------------------
# Abstract against release 2.0
# ----------------------------------------------------------------------------

# The chip keeps release 2.0's abstract, so pins, layers, shapes and the
# outline must match it exactly. Release 2.0's own make writes its abstract,
# from the environment alone and at 8 threads, the count its layout's DEF
# checksum holds at
RELEASE_LEF := $(RELEASE_HOME)/build/flow/handoff/gdc.lef
ABSTRACT    := $(CHECKS)/abstract

$(RELEASE_LEF): $(RELEASE_HOME)/checked
	cd $(RELEASE_HOME) && env -i $(RELEASE_ENV) $(MAKE) handoff-lef THREADS=$(RELEASE_THREADS) > $(CURDIR)/$(RELEASE_HOME)/handoff_lef.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(RELEASE_HOME)/handoff_lef.log; echo "$(RELEASE_NAME): the abstract failed, log $(CURDIR)/$(RELEASE_HOME)/handoff_lef.log"; exit 1; }

check-abstract: $(RELEASE_LEF) $(HANDOFF)/gdc.lef
	python3 scripts/check_abstract.py $(RELEASE_LEF) $(HANDOFF)/gdc.lef

# Release 2.0's abstract must pass against itself, and its copies with
# gold_tvalid one track east and without obstructions must each fail
check-abstract-bad: $(RELEASE_LEF)
	@mkdir -p $(ABSTRACT)
	python3 scripts/check_abstract.py $(RELEASE_LEF) $(RELEASE_LEF)
	python3 scripts/spoil_abstract_pin.py $(RELEASE_LEF) $(ABSTRACT)/moved_pin.lef $(ABSTRACT)/no_obs.lef
	@if python3 scripts/check_abstract.py $(RELEASE_LEF) $(ABSTRACT)/moved_pin.lef > $(ABSTRACT)/moved_pin.txt; then \
	  cat $(ABSTRACT)/moved_pin.txt; echo "check-abstract-bad: the moved pin passed"; exit 1; \
	fi
	@grep "FAULT pin gold_tvalid" $(ABSTRACT)/moved_pin.txt
	@if python3 scripts/check_abstract.py $(RELEASE_LEF) $(ABSTRACT)/no_obs.lef > $(ABSTRACT)/no_obs.txt; then \
	  cat $(ABSTRACT)/no_obs.txt; echo "check-abstract-bad: the abstract without OBS passed"; exit 1; \
	fi
	@grep "no OBS section" $(ABSTRACT)/no_obs.txt
	@echo "check-abstract-bad: both spoilt abstracts failed, as they must"

# ----------------------------------------------------------------------------
# Antenna rules on the GDS
# ----------------------------------------------------------------------------

# The kit's deck takes a diode that only a higher metal joins as protection
# of the lower layers, which hides the faults at nets that the top routes
# into. The stricter copy counts each layer's ratio without that diode. It
# is derived from the kit's deck at build time, and the four edited lines
# are counted so that a changed deck stops the run instead of passing it
ANTENNA         := $(CHECKS)/antenna
ANTENNA_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_TIMEOUT := 5400

$(ANTENNA)/strict_antenna.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	@edited=$$(diff $< $@.new | grep -c '^>'); if [ "$$edited" != 4 ]; then \
	  echo "check-antenna: $$edited lines of the kit's deck changed, not 4"; exit 1; fi
	mv $@.new $@

$(ANTENNA)/antenna.lyrdb: $(ANTENNA)/strict_antenna.drc $(FINAL_RESULTS)/6_final.gds
	rm -f $@ $@.new
	@echo "check-antenna: strict deck on $(FINAL_RESULTS)/6_final.gds, log $(ANTENNA)/antenna.log"
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $< -rd input=$(CURDIR)/$(FINAL_RESULTS)/6_final.gds -rd topcell=$(DESIGN) \
	  -rd report=$(CURDIR)/$@.new -rd threads=$(THREADS) > $(ANTENNA)/antenna.log 2>&1 \
	  || { tail -20 $(ANTENNA)/antenna.log; echo "check-antenna: the deck stopped or timed out"; exit 1; }
	mv $@.new $@

check-antenna: $(ANTENNA)/antenna.lyrdb
	python3 scripts/check_antenna.py $< --top $(DESIGN)

# The real report with one marker added, and a report cut short, must fail
check-antenna-bad: $(ANTENNA)/antenna.lyrdb
	python3 scripts/spoil_antenna_report.py $< $(ANTENNA)/marker_added.lyrdb
	@if python3 scripts/check_antenna.py $(ANTENNA)/marker_added.lyrdb --top $(DESIGN) > $(ANTENNA)/marker_added.txt; then \
	  cat $(ANTENNA)/marker_added.txt; echo "check-antenna-bad: the added marker passed"; exit 1; \
	fi
	@grep "FAULT Ant.b_Metal2 in gdc: (1000.000, 700.000)" $(ANTENNA)/marker_added.txt
	head -c 4000 $< > $(ANTENNA)/cut_short.lyrdb
	@if python3 scripts/check_antenna.py $(ANTENNA)/cut_short.lyrdb --top $(DESIGN) > $(ANTENNA)/cut_short.txt; then \
	  cat $(ANTENNA)/cut_short.txt; echo "check-antenna-bad: the report cut short passed"; exit 1; \
	fi
	@grep "can't be read" $(ANTENNA)/cut_short.txt
	@echo "check-antenna-bad: the spoilt reports failed, as they must"
