# ============================================================================
# Makefile  gdc from RTL to the routed layout
# ============================================================================

DESIGN  := gdc
THREADS := 8

# The includes below define targets of their own, so the default is named
.DEFAULT_GOAL := all

include flow/config.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)

RTL       := $(sort $(wildcard rtl/*.sv))
FLOW_SDC  := constraints/func.sdc
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc \
             constraints/ports.tcl constraints/crossings.tcl /opt/signoff/sdc.tcl

FLOW_BUILD := build/flow
NETLIST    := $(FLOW_BUILD)/synth/$(DESIGN).v
RESULTS    := $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN)/base
DEFS       := $(FLOW_BUILD)/def
NETLISTS   := $(FLOW_BUILD)/netlist
KEYS       := $(FLOW_BUILD)/keys
CHECKS     := $(FLOW_BUILD)/checks

# The layout that the views, the own checks and the sign-off read: release
# 3.0's routed layout with the change of the reset handshake and the macro
# BIST clocks (fix)
VARIANT       ?= fix
FINAL_RESULTS := $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN)/$(VARIANT)
FINAL_DEF     := $(DEFS)/$(if $(filter-out base,$(VARIANT)),$(VARIANT)/)6_final.def
FINAL_NETLIST := $(NETLISTS)/$(if $(filter-out base,$(VARIANT)),$(VARIANT)/)6_final.v

# Release 2.0, the start that release 3.0's sign-off compares with: its
# outline and abstract must stay
RELEASE_NAME       := release-2.0
RELEASE_COMMIT     := 405879894e3f7622d05299457df8573ddb36774f
RELEASE_DEF_SHA256 := 415d5bed7e84a30cc3859a0d4018bc75b54e41fbf448c5e6ce7fbf7b71701e0c
RELEASE_HOME       := build/$(RELEASE_NAME)
RELEASE_DEF        := $(RELEASE_HOME)/build/flow/def/6_final.def
RELEASE_LOG        := $(CURDIR)/$(RELEASE_HOME)/build.log

# The release's layout depends on the thread count it was built with
RELEASE_THREADS    := 8

include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk
include tools/power.mk
include tools/proofs.mk
include flow/handoff.mk

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) \
             SLOW_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)" \
             FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)"

.PHONY: all synth floorplan global-place detail-place place cts global-route detail-route final eco pin-plan \
        gds release-2.0 timing-place timing-cts timing-grt timing-final check-floorplan-placed check-floorplan-final check-floorplan-bad check-macro-clocks check-macro-clocks-bad check-def-paths-bad ci-flow early ci \
        signoff handoff pin-table tie-distance timing-classes clock-idle picture clean-flow FORCE

all: fix

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

# A stage runs again only when its key changes, and a key is rewritten only
# when the content of what it lists changes, not its date
define key
$(KEYS)/$(1).key: $(3) FORCE
	@mkdir -p $(KEYS)
	@{ sha256sum $(2); echo "$(4)"; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call key,synth,$(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk,,$(TOOL_VERSIONS) $(THREADS) $(SRAMS) $(SYNTH_CLK_PERIOD)))
$(eval $(call key,floorplan,$(NETLIST) $(SDC_FILES) flow/config.mk flow/tracks.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/rows.tcl flow/pdn.tcl,$(NETLIST),$(TOOL_VERSIONS)))
$(eval $(call key,global_place,$(KEYS)/floorplan.key flow/config.mk flow/scan_stitch.tcl flow/pins.tcl flow/pins_2_0.tcl flow/spares.tcl flow/ties.tcl,$(RESULTS)/2_floorplan.odb))
$(eval $(call key,detail_place,$(KEYS)/global_place.key flow/config.mk,$(RESULTS)/3_3_place_gp.odb))
$(eval $(call key,cts,$(KEYS)/detail_place.key flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl $(SDC_FILES),$(RESULTS)/3_5_place_dp.odb))
$(eval $(call key,global_route,$(KEYS)/cts.key flow/config.mk flow/route_layers.tcl flow/recover.tcl,$(RESULTS)/4_cts.odb))
$(eval $(call key,detail_route,$(KEYS)/global_route.key flow/config.mk flow/fill.tcl,$(RESULTS)/5_1_grt.odb))
$(eval $(call key,final,$(KEYS)/detail_route.key flow/config.mk,$(RESULTS)/5_route.odb))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(KEYS)/synth.key
	@mkdir -p $(dir $@)
	@echo "synthesis: $(words $(RTL)) files, $(THREADS) threads"
	@start=$$(date +%s); \
	$(call synthesize,$(dir $@)) || { tail -20 $(dir $@)synth.log; exit 1; }; \
	echo "synthesis: $$(( $$(date +%s) - start )) s, $$(awk '/^cells/ { print $$2 }' $(dir $@)results.rpt) cells"

# ----------------------------------------------------------------------------
# Floorplan, scan swap, macros and power grid
# ----------------------------------------------------------------------------

floorplan: $(DEFS)/2_floorplan.def

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan.key
	GDC_CLK_PERIOD=$(PLACE_CLK_PERIOD) $(ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global-place: $(DEFS)/3_3_place_gp.def
detail-place: $(DEFS)/3_5_place_dp.def
place: detail-place

$(RESULTS)/3_3_place_gp.odb: $(KEYS)/global_place.key
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_5_place_dp.odb: $(KEYS)/detail_place.key
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts: $(DEFS)/4_cts.def

$(RESULTS)/4_cts.odb: $(KEYS)/cts.key
	$(ORFS) do-4_1_cts do-4_cts

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global-route: $(DEFS)/5_1_grt.def
detail-route: $(DEFS)/5_route.def

$(RESULTS)/5_1_grt.odb: $(KEYS)/global_route.key
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(KEYS)/detail_route.key
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ----------------------------------------------------------------------------
# Final database, sign-off DEF and GDS
# ----------------------------------------------------------------------------

final: $(DEFS)/6_final.def gds

$(RESULTS)/6_final.odb: $(KEYS)/final.key
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# ----------------------------------------------------------------------------
# Last timing repair on the routed database
# ----------------------------------------------------------------------------

# The full flow's routed layout is timed on extracted parasitics at both
# corners, and the endpoints that still miss are repaired there: new and
# resized cells are placed, their nets routed again and the rows filled. The
# flow's last step then writes the DEF, netlist, SPEF and GDS of the variant
ECO_RESULTS      := $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN)/eco
ECO_CHECKS       := $(CHECKS)/eco
ECO_SETUP_MARGIN := 0.02
ECO_HOLD_MARGIN  := 0.0

$(eval $(call key,eco,$(RESULTS)/6_final.odb flow/eco_timing.tcl flow/route_layers.tcl $(SDC_FILES),$(RESULTS)/6_final.odb,$(TOOL_VERSIONS) $(THREADS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(GDC_CLK_PERIOD)))

eco: $(DEFS)/eco/6_final.def $(NETLISTS)/eco/6_final.v $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(KEYS)/eco.key
	@mkdir -p $(ECO_RESULTS) $(ECO_CHECKS)
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)
	$(LAYOUT_ENV) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  START=$(CURDIR)/$(RESULTS)/6_final.odb SDC=$(FLOW_SDC) \
	  SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  REPORT=$(CURDIR)/$(ECO_CHECKS)/eco.rpt REPORTS=$(CURDIR)/$(ECO_CHECKS) OUT=$(CURDIR)/$@.new \
	  $(call layout,flow/eco_timing.tcl,$(ECO_CHECKS)/eco.log) || { tail -20 $(ECO_CHECKS)/eco.log; exit 1; }
	mv $@.new $@
	@head -1 $(ECO_CHECKS)/eco.rpt; grep -E "^(cells|nets|after)" $(ECO_CHECKS)/eco.rpt

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco do-gds

$(DEFS)/eco/%.def: $(ECO_RESULTS)/%.odb flow/def_paths.py
	@mkdir -p $(dir $@)
	$(LAYOUT_ENV) ODB=$(CURDIR)/$< DEF=$(CURDIR)/$@.raw $(call layout,flow/write_def.tcl,$(dir $@)$*.log)
	python3 flow/def_paths.py $@.raw $@
	rm $@.raw

$(NETLISTS)/eco/%.v: $(ECO_RESULTS)/%.odb
	@mkdir -p $(dir $@)
	ODB=$(CURDIR)/$< NETLIST=$(CURDIR)/$@ $(call layout,flow/write_netlist.tcl,$(dir $@)$*.log)

# ----------------------------------------------------------------------------
# Release 3.0's layout, rebuilt from its commit
# ----------------------------------------------------------------------------

# The change is made on release 3.0's routed database, built again from its
# commit with its own files and checked against its DEF
BASE_NAME       := release-3.0
BASE_COMMIT     := 5e65d026d3ece3eed8c35ca0aa90d63b1f563a1b
BASE_DEF_SHA256 := 8e90bd7efeddfc0e8c90c7ce384d7fc195c5346d41feb59fcfb3ac777e3cdd92
BASE_HOME       := build/$(BASE_NAME)
BASE_DEF        := $(BASE_HOME)/build/flow/def/eco/6_final.def
BASE_RESULTS    := $(BASE_HOME)/build/flow/results/$(PLATFORM)/$(DESIGN)
BASE_LOG        := $(CURDIR)/$(BASE_HOME)/build.log

.PHONY: release-3.0 fix

release-3.0: $(BASE_HOME)/checked

$(BASE_HOME)/checked:
	rm -rf $(BASE_HOME)
	mkdir -p $(BASE_HOME)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_HOME)
	@echo "$(BASE_NAME): layout of commit $(BASE_COMMIT) in $(BASE_HOME), log $(BASE_LOG)"
	@cd $(BASE_HOME) && env -i $(RELEASE_ENV) $(MAKE) eco build/flow/def/3_5_place_dp.def THREADS=$(RELEASE_THREADS) > $(BASE_LOG) 2>&1 \
	  || { tail -30 $(BASE_LOG); echo "$(BASE_NAME): the build failed, log $(BASE_LOG)"; exit 1; }
	@echo "$(BASE_DEF_SHA256)  $(BASE_DEF)" | sha256sum --check \
	  || { tail -30 $(BASE_LOG); echo "$(BASE_NAME): the DEF differs from the release's, log $(BASE_LOG)"; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Change on release 3.0's routed database
# ----------------------------------------------------------------------------

# The reset handshake of the RTL and the macro BIST clocks of the flow are
# changed on release 3.0's routed layout: two new flops and spare gates,
# every other cell in place, the touched nets routed again. The flow's last
# step then writes the DEF, netlist, SPEF and GDS of the variant
FIX_RESULTS := $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN)/fix
FIX_CHECKS  := $(CHECKS)/fix

$(eval $(call key,fix,$(BASE_HOME)/checked flow/eco_fix.tcl flow/route_layers.tcl $(SDC_FILES),$(BASE_HOME)/checked,$(TOOL_VERSIONS) $(THREADS) $(GDC_CLK_PERIOD)))

fix: $(DEFS)/fix/6_final.def $(NETLISTS)/fix/6_final.v $(FIX_RESULTS)/6_final.gds

$(FIX_RESULTS)/6_1_fill.odb: $(KEYS)/fix.key
	@mkdir -p $(FIX_RESULTS) $(FIX_CHECKS)
	cp $(BASE_RESULTS)/base/5_route.sdc $(BASE_RESULTS)/base/6_1_fill.sdc $(FIX_RESULTS)
	$(LAYOUT_ENV) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  START=$(CURDIR)/$(BASE_RESULTS)/eco/6_final.odb SDC=$(FLOW_SDC) \
	  REPORT=$(CURDIR)/$(FIX_CHECKS)/eco.rpt REPORTS=$(CURDIR)/$(FIX_CHECKS) OUT=$(CURDIR)/$@.new \
	  $(call layout,flow/eco_fix.tcl,$(FIX_CHECKS)/eco.log) || { tail -20 $(FIX_CHECKS)/eco.log; exit 1; }
	mv $@.new $@
	@grep -E "^(cells|nets|after)" $(FIX_CHECKS)/eco.rpt

$(FIX_RESULTS)/6_final.odb: $(FIX_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=fix do-6_final.sdc do-6_report

$(FIX_RESULTS)/6_final.gds: $(FIX_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=fix do-gds

$(DEFS)/fix/%.def: $(FIX_RESULTS)/%.odb flow/def_paths.py
	@mkdir -p $(dir $@)
	$(LAYOUT_ENV) ODB=$(CURDIR)/$< DEF=$(CURDIR)/$@.raw $(call layout,flow/write_def.tcl,$(dir $@)$*.log)
	python3 flow/def_paths.py $@.raw $@
	rm $@.raw

$(NETLISTS)/fix/%.v: $(FIX_RESULTS)/%.odb
	@mkdir -p $(dir $@)
	ODB=$(CURDIR)/$< NETLIST=$(CURDIR)/$@ $(call layout,flow/write_netlist.tcl,$(dir $@)$*.log)

# ----------------------------------------------------------------------------
# Release 2.0, rebuilt from its commit
# ----------------------------------------------------------------------------

# The layout is built again from release 2.0's files in a folder of its own
# and must give the released DEF byte for byte. Release 2.0's own Makefile
# still rebuilds release 1.1 (make release-1.1 there)
release-2.0: $(RELEASE_HOME)/checked

# The release's make starts from the machine's environment alone, because
# this Makefile exports the layout settings of release 3.0, such as its
# placement hooks and the grade's clock, which the release's own settings do
# not all replace. A failed build or checksum prints the end of the release's
# own log, by its full path
RELEASE_ENV = $(foreach v,PATH HOME LANG PDK_ROOT FLOW_HOME PYTHON_EXE,$(if $($(v)),$(v)="$($(v))"))

$(RELEASE_HOME)/checked:
	rm -rf $(RELEASE_HOME)
	mkdir -p $(RELEASE_HOME)
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_HOME)
	@echo "$(RELEASE_NAME): layout of commit $(RELEASE_COMMIT) in $(RELEASE_HOME), log $(RELEASE_LOG)"
	@cd $(RELEASE_HOME) && env -i $(RELEASE_ENV) $(MAKE) final THREADS=$(RELEASE_THREADS) > $(RELEASE_LOG) 2>&1 \
	  || { tail -30 $(RELEASE_LOG); echo "$(RELEASE_NAME): the build failed, log $(RELEASE_LOG)"; exit 1; }
	@echo "$(RELEASE_DEF_SHA256)  $(RELEASE_DEF)" | sha256sum --check \
	  || { tail -30 $(RELEASE_LOG); echo "$(RELEASE_NAME): the DEF differs from the release's, log $(RELEASE_LOG)"; exit 1; }
	touch $@

# The pin positions of release 2.0, which the pin plan keeps, are written
# from its rebuilt DEF into flow/pins_2_0.tcl, which is committed
pin-plan: $(RELEASE_HOME)/checked flow/pin_plan.py
	python3 flow/pin_plan.py $(RELEASE_DEF) flow/pins_2_0.tcl --source "release 2.0"

# ----------------------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------------------

# The nets that the change touched, alone, in the part of the die that they
# span
.PHONY: fix-picture

fix-picture: doc/figures/fix_eco.png

doc/figures/fix_eco.png: $(DEFS)/fix/6_final.def flow/eco_nets.py flow/picture.tcl
	python3 flow/eco_nets.py $< $(FIX_CHECKS)/eco_nets.def $(FIX_CHECKS)/touched_nets.txt --area $(FIX_CHECKS)/eco_area.txt
	$(call picture,$(FIX_CHECKS)/eco_nets.def,$@,Metal2 Metal3 Metal4,$$(cat $(FIX_CHECKS)/eco_area.txt))

# ----------------------------------------------------------------------------
# Stage timing
# ----------------------------------------------------------------------------

# Functional timing of a stage at both corners: $(call timing,TARGET,STAGE,PARASITICS,TREE)
define timing
timing-$(1): $(CHECKS)/$(2).timing.rpt

$(CHECKS)/$(2).timing.rpt: $(RESULTS)/$(2).odb flow/report_timing.tcl $(SDC_FILES)
	@mkdir -p $(CHECKS)
	$(LAYOUT_ENV) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  ODB=$(CURDIR)/$$< SDC=$(FLOW_SDC) PARASITICS=$(3) TREE=$(4) REPORT=$(CURDIR)/$$@ \
	  $$(call layout,flow/report_timing.tcl,$(CHECKS)/$(2).timing.log)
	@sed -n '/^wns/,/^hold_failing/p' $$@
endef

# Setup slack by class of path at the slow corner, on the layout that the
# views are built from and the slow parasitics of its last timing repair
# unless CLASSES_SPEF names others
CLASSES_SPEF ?= $(ECO_CHECKS)/eco_after_slow.spef

timing-classes: $(CHECKS)/timing_classes.txt

$(CHECKS)/timing_classes.txt: $(FINAL_RESULTS)/6_final.odb $(CLASSES_SPEF) flow/timing_classes.tcl flow/timing_classes.py $(SDC_FILES)
	@mkdir -p $(CHECKS)
	$(LAYOUT_ENV) ODB=$(CURDIR)/$< SDC=$(FLOW_SDC) SPEF=$(CURDIR)/$(CLASSES_SPEF) MARGIN=100 \
	  REPORT=$(CURDIR)/$(CHECKS)/timing_paths.txt $(call layout,flow/timing_classes.tcl,$(CHECKS)/timing_classes.log)
	python3 flow/timing_classes.py $(CHECKS)/timing_paths.txt --title "$(VARIANT) at $(GDC_CLK_PERIOD) ns" > $@
	@cat $@

$(eval $(call timing,place,3_5_place_dp,placement,0))
$(eval $(call timing,cts,4_cts,placement,1))
$(eval $(call timing,grt,5_1_grt,global_route,1))
$(eval $(call timing,final,6_final,extraction,1))

# ----------------------------------------------------------------------------
# BIST reads
# ----------------------------------------------------------------------------

# The BIST read class in mbist at both grades' periods, with each macro's
# clock pins, on the final layout and the slow parasitics of its change
# unless BIST_READS_DEF and BIST_READS_SPEF name others. OpenROAD times it,
# as the sign-off does, because the router's own timer read release 3.0's
# worst mbist path 68 ps below OpenROAD on the same parasitics
BIST_READS_DEF   ?= $(FINAL_DEF)
BIST_READS_SPEF  ?= $(CHECKS)/$(VARIANT)/eco_after_slow.spef
BIST_READS_DIR   ?= $(CHECKS)
BIST_READS_TITLE ?= $(VARIANT)

.PHONY: bist-reads

bist-reads: $(BIST_READS_DIR)/bist_reads.txt

$(BIST_READS_DIR)/bist_reads.txt: $(BIST_READS_DEF) $(BIST_READS_SPEF) flow/bist_reads.tcl flow/bist_reads.py $(SDC_FILES)
	@mkdir -p $(BIST_READS_DIR)
	@for period in 7.518 6.250; do \
	  rm -f $(BIST_READS_DIR)/bist_reads_$$period.paths; \
	  $(LAYOUT_ENV) LEFS="$(PICTURE_LEFS)" GDC_CLK_PERIOD=$$period DEF=$(abspath $(BIST_READS_DEF)) \
	    SPEF=$(abspath $(BIST_READS_SPEF)) REPORT=$(abspath $(BIST_READS_DIR))/bist_reads_$$period.paths \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/bist_reads.tcl \
	    > $(BIST_READS_DIR)/bist_reads_$$period.log 2>&1 \
	    || { tail -5 $(BIST_READS_DIR)/bist_reads_$$period.log; exit 1; }; \
	done
	python3 flow/bist_reads.py $(BIST_READS_DIR)/bist_reads_7.518.paths $(BIST_READS_DIR)/bist_reads_6.250.paths \
	  --title "$(BIST_READS_TITLE)" > $@.new
	mv $@.new $@
	@cat $@

# ----------------------------------------------------------------------------
# Stage copies
# ----------------------------------------------------------------------------

# The routed paths of each net are written again in joining order, with the
# same shapes (flow/def_paths.py)
$(DEFS)/%.def: $(RESULTS)/%.odb flow/def_paths.py
	@mkdir -p $(DEFS)
	$(LAYOUT_ENV) ODB=$(CURDIR)/$< DEF=$(CURDIR)/$@.raw $(call layout,flow/write_def.tcl,$(DEFS)/$*.log)
	python3 flow/def_paths.py $@.raw $@
	rm $@.raw

$(NETLISTS)/%.v: $(RESULTS)/%.odb
	@mkdir -p $(NETLISTS)
	ODB=$(CURDIR)/$< NETLIST=$(CURDIR)/$@ $(call layout,flow/write_netlist.tcl,$(NETLISTS)/$*.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

FLOORPLAN_CHECK = python3 flow/check_floorplan.py \
	--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	--aspect $(ASPECT) --utilization $(UTILIZATION) \
	--min-layer $(MIN_ROUTING_LAYER) --max-layer $(MAX_ROUTING_LAYER)

check-floorplan-placed: $(DEFS)/3_5_place_dp.def
	$(FLOORPLAN_CHECK) --legal --ceiling $<

check-floorplan-final: $(FINAL_DEF)
	$(FLOORPLAN_CHECK) --ceiling $<

# A placed design with one golden macro turned, the golden stream ports moved
# west, two bits of a bus swapped, a port inside another bus, a port on a
# supply tap and one in front of a bank must fail on each, and the good one
# on a 60% target (too far under it) and on a 54% target (over it)
check-floorplan-bad: $(DEFS)/3_5_place_dp.def
	@mkdir -p $(CHECKS)
	python3 flow/spoil_floorplan.py $< $(CHECKS)/floorplan_bad.def
	@if $(FLOORPLAN_CHECK) --legal $(CHECKS)/floorplan_bad.def > $(CHECKS)/floorplan_bad.txt; then \
	  echo "check-floorplan-bad: the spoilt floorplan passed"; exit 1; \
	fi
	@grep "is turned" $(CHECKS)/floorplan_bad.txt
	@grep -m 1 "not the top" $(CHECKS)/floorplan_bad.txt
	@grep "bus live_tdata is out of bit order" $(CHECKS)/floorplan_bad.txt
	@grep "bus scan_in is split by scan_en" $(CHECKS)/floorplan_bad.txt
	@grep "port clk .* over the supply tap" $(CHECKS)/floorplan_bad.txt
	@grep "port defect_tvalid .* faces" $(CHECKS)/floorplan_bad.txt
	@grep "handshake port defect_tvalid is not beside" $(CHECKS)/floorplan_bad.txt
	@if $(subst --utilization $(UTILIZATION),--utilization 60,$(FLOORPLAN_CHECK)) $< > $(CHECKS)/utilization_bad.txt; then \
	  echo "check-floorplan-bad: a 60% target passed"; exit 1; \
	fi
	@grep "under the target" $(CHECKS)/utilization_bad.txt
	@if $(subst --utilization $(UTILIZATION),--utilization 54,$(FLOORPLAN_CHECK)) --ceiling $< > $(CHECKS)/utilization_over.txt; then \
	  echo "check-floorplan-bad: a 54% target passed"; exit 1; \
	fi
	@grep "over the target" $(CHECKS)/utilization_over.txt
	@echo "check-floorplan-bad: the spoilt floorplan and the wrong target failed, as they must"

# Both clock pins of every macro on one net: the macro reads from A_BIST_CLK
# in BIST, while its Liberty times every read from A_CLK. Release 3.0's
# layout, which left A_BIST_CLK on a leaf below A_CLK, must fail
check-macro-clocks: $(FINAL_DEF)
	@mkdir -p $(CHECKS)
	@python3 scripts/check_macro_clocks.py $< > $(CHECKS)/macro_clocks.txt; status=$$?; \
	cat $(CHECKS)/macro_clocks.txt; exit $$status

check-macro-clocks-bad: $(BASE_HOME)/checked
	@mkdir -p $(CHECKS)
	@if python3 scripts/check_macro_clocks.py $(BASE_DEF) > $(CHECKS)/macro_clocks_bad.txt; then \
	  echo "check-macro-clocks-bad: release 3.0's layout passed"; exit 1; \
	fi
	@tail -1 $(CHECKS)/macro_clocks_bad.txt
	@echo "check-macro-clocks-bad: release 3.0's layout failed, as it must"

# A net whose second path starts where only its third path reaches must be
# written again with that path turned, and an unknown path statement must
# stop the rewrite
check-def-paths-bad:
	@mkdir -p $(CHECKS)/def_paths
	@printf '%s\n' 'NETS 1 ;' '    - n1 ( a A ) ( b B ) + USE SIGNAL' \
	  '      + ROUTED Metal2 ( 0 0 ) ( 0 100 )' '      NEW Metal2 ( 0 300 ) ( * 100 )' \
	  '      NEW Metal1 ( 0 300 ) Via1_XY ;' 'END NETS' > $(CHECKS)/def_paths/turned.def
	python3 flow/def_paths.py $(CHECKS)/def_paths/turned.def $(CHECKS)/def_paths/turned_out.def | grep "^def_paths: 1 nets"
	@grep -q "NEW Metal2 ( 0 100 ) ( \* 300 )" $(CHECKS)/def_paths/turned_out.def || { echo "check-def-paths-bad: the path was not turned"; exit 1; }
	@sed 's/NEW Metal1 ( 0 300 ) Via1_XY/NEW Metal1 SHIELD n2 ( 0 300 ) Via1_XY/' $(CHECKS)/def_paths/turned.def > $(CHECKS)/def_paths/unknown.def
	@if python3 flow/def_paths.py $(CHECKS)/def_paths/unknown.def $(CHECKS)/def_paths/unknown_out.def; then \
	  echo "check-def-paths-bad: an unknown path statement passed"; exit 1; \
	fi
	@echo "check-def-paths-bad: the turned path was joined and the unknown statement stopped the rewrite, as they must"

# Through global placement: constraints, macros and supplies. A check that
# stops leaves its report missing, which fails the verdict
ci-flow: $(DEFS)/3_3_place_gp.def
	@mkdir -p $(CHECKS)/ci
	rm -f $(CHECKS)/ci/*.rpt
	-$(LAYOUT_ENV) ODB=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb SDC=$(FLOW_SDC) REPORTS=$(CURDIR)/$(CHECKS)/ci \
	  $(call layout,flow/ci_checks.tcl,$(CHECKS)/ci/ci_checks.log)
	python3 flow/check_reports.py $(CHECKS)/ci
	$(FLOORPLAN_CHECK) $<

# Constraints of every mode against each grade's limits, and taps. Each
# configuration sets the grade's clock, so the flow's own is not passed on
early: $(DEFS)/3_5_place_dp.def
	env -u GDC_CLK_PERIOD signoff run signoff/$(DESIGN).toml --early $<
	env -u GDC_CLK_PERIOD signoff run signoff/$(DESIGN)_160.toml --early $<

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off of both grades on the layout rebuilt to GDS, with the
# hand-off views. OWN_CHECKS lists the project's own check targets, which
# run before the command. Each run writes its figures under its own name to
# runs/signoff.csv, which the release runs' record check then compares with.
# The two runs share the cores, and the second starts two minutes later so
# that they never write that file at once
OWN_CHECKS      ?= check-floorplan-final check-macro-clocks check-abstract check-scan check-reset check-bist \
                   check-gates check-power check-drop check-antenna
SIGNOFF_THREADS ?= 7
SIGNOFF_LOGS    := build/signoff

signoff: synth fix release-2.0 handoff $(OWN_CHECKS)
	@mkdir -p $(SIGNOFF_LOGS)
	@env -u GDC_CLK_PERIOD signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --record \
	  > $(SIGNOFF_LOGS)/$(DESIGN).log 2>&1 & first=$$!; \
	sleep 120; \
	env -u GDC_CLK_PERIOD signoff run signoff/$(DESIGN)_160.toml -j $(SIGNOFF_THREADS) --record \
	  > $(SIGNOFF_LOGS)/$(DESIGN)_160.log 2>&1 & second=$$!; \
	wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	grep -E "^(PASS|FAIL|OPEN|N/A|ERROR) |^ +fail |^figures|^SIGNOFF" $(SIGNOFF_LOGS)/$(DESIGN).log $(SIGNOFF_LOGS)/$(DESIGN)_160.log; \
	for name in $(DESIGN) $(DESIGN)_160; do \
	  grep -q "^$$name," runs/signoff.csv || { echo "signoff: runs/signoff.csv holds no figures of $$name"; exit 1; }; \
	done; \
	test $$first_status -eq 0 -a $$second_status -eq 0

# ----------------------------------------------------------------------------
# Tie distances
# ----------------------------------------------------------------------------

# Distances from each tie cell to its loads in the layout that the views are
# built from, as routed
tie-distance: $(CHECKS)/tie_distance.txt

$(CHECKS)/tie_distance.txt: $(FINAL_DEF) flow/tie_distance.tcl
	@mkdir -p $(CHECKS)
	LEFS="$(PICTURE_LEFS)" DEF=$(CURDIR)/$< REPORT=$(CURDIR)/$@ \
	  openroad -no_init -no_splash -exit flow/tie_distance.tcl > $(CHECKS)/tie_distance.log 2>&1 \
	  || { tail -5 $(CHECKS)/tie_distance.log; exit 1; }
	@cat $@

# ----------------------------------------------------------------------------
# Idle clock power
# ----------------------------------------------------------------------------

# The clock nets that run while every gate is closed, by part of the tree,
# with their power in the idle run of the 133 MHz grade
IDLE_DIR := $(POWER_DIR)/133

clock-idle: $(CHECKS)/clock_idle.txt

$(CHECKS)/clock_idle.txt: $(FINAL_DEF) $(IDLE_DIR)/idle.rpt flow/clock_idle.py flow/clock_idle.tcl
	@mkdir -p $(CHECKS)
	python3 flow/clock_idle.py $(FINAL_DEF) --lef $(PICTURE_LEFS) --instances $(CHECKS)/clock_idle_cells.txt > $@
	TYP_LIBS="$(POWER_TYP_LIBS)" ODB=$(CURDIR)/$(FINAL_RESULTS)/6_final.odb SDC=$(FLOW_SDC) GDC_CLK_PERIOD=7.518 \
	  SPEF=$(FINAL_RESULTS)/6_final.spef WINDOW="$$(cat $(IDLE_DIR)/idle.window)" VCD=$(IDLE_DIR)/idle.vcd \
	  INSTANCES=$(CHECKS)/clock_idle_cells.txt REPORT=$(CURDIR)/$(CHECKS)/clock_idle_power.txt \
	  $(call layout,flow/clock_idle.tcl,$(CHECKS)/clock_idle.log)
	cat $(CHECKS)/clock_idle_power.txt >> $@
	@cat $@

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------

# The pin table of the integration notes, from the layout that the views are
# built from unless PIN_TABLE_DEF names another
PIN_TABLE_DEF ?= $(FINAL_DEF)

pin-table: doc/pin_table.rst

doc/pin_table.rst: $(PIN_TABLE_DEF) flow/pin_table.py
	python3 flow/pin_table.py $< $@

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

picture: doc/figures/placement.png doc/figures/layout.png doc/figures/density.png doc/figures/fix_eco.png

# $(call picture,DEF,IMAGE,LAYERS[,AREA])
define picture
	@mkdir -p $(dir $(2)) $(CHECKS)
	QT_QPA_PLATFORM=offscreen $(if $(4),AREA="$(4)") DEF=$(CURDIR)/$(1) IMAGE=$(CURDIR)/$(2) LAYERS="$(3)" LEFS="$(PICTURE_LEFS)" \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(CHECKS)/$(notdir $(2)).log 2>&1
	magick $(2) -colors 16 $(2)
endef

# The placement is release 3.0's, which the change keeps
doc/figures/placement.png: $(BASE_HOME)/checked flow/picture.tcl
	$(call picture,$(BASE_HOME)/build/flow/def/3_5_place_dp.def,$@,)

# Standard-cell density of the placed design in bins of 20 um
doc/figures/density.png: $(BASE_HOME)/checked flow/density_map.py flow/check_floorplan.py
	@mkdir -p $(dir $@) $(CHECKS)
	python3 flow/density_map.py $(BASE_HOME)/build/flow/def/3_5_place_dp.def $(CHECKS)/density.pgm --lef $(PICTURE_LEFS) | tee $(CHECKS)/density.txt
	magick $(CHECKS)/density.pgm -scale 600% -resize 640x -colors 16 $@

# Metal5 is left out, because its grid straps would cover the signal wires
doc/figures/layout.png: $(FINAL_DEF) flow/picture.tcl
	$(call picture,$<,$@,Metal2 Metal3 Metal4)

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects \
	       $(FLOW_BUILD)/synth $(DEFS) $(NETLISTS) $(KEYS) $(CHECKS) $(FLOW_BUILD)/equiv \
	       $(RELEASE_HOME)

FORCE:
