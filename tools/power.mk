# ============================================================================
# power.mk  Activity of the three power runs and their power
# ============================================================================

POWER_SIM := $(shell command -v poppy)

POWER_DIR     := build/power
POWER_RUNS    := workload idle half
POWER_THREADS := 3

# Core clock of each speed grade (ns). Each grade simulates the three runs at
# its own clock and keeps them in its own folder
POWER_GRADES     := 133 160
POWER_PERIOD_133 := 7.518
POWER_PERIOD_160 := 6.250

# Cycles kept after the beat that closes the last band. The search and
# refinement of that close take about 17 cycles from the beat
POWER_TAIL := 32

# The routed database by default, or an earlier stage of the full flow, for
# example VARIANT=base POWER_STAGE=4_cts. The flow's own SDC holds the clock
# that the layout was closed at, so the functional constraints are read with
# each grade's period instead
POWER_STAGE ?= 6_final
POWER_ODB    = $(FINAL_RESULTS)/$(POWER_STAGE).odb
POWER_SDC   ?= constraints/func.sdc
POWER_SPEF   = $(wildcard $(FINAL_RESULTS)/$(POWER_STAGE).spef)

POWER_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

POWER_CELLS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POWER_MODELS = $(POWER_CELLS)/sg13g2_udp.v $(POWER_CELLS)/sg13g2_stdcell.v \
               $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(foreach m,$(SRAMS),$(SRAM_DIR)/verilog/$(m).v)

POWER_LAYOUT = $(LAYOUT_EXE) -no_init -no_splash -threads $(POWER_THREADS) -exit

# ----------------------------------------------------------------------------
# Window of each run and macro clock counts
# ----------------------------------------------------------------------------

# A second top beside the testbench dumps the netlist over the window and
# prints its bounds. The idle run's window is the bench's idle phase. A swath
# run's window starts at the edge that takes the swath's first live beat and
# ends POWER_TAIL cycles after the beat that closes its last whole band, so
# that every band is summed and every close searched and refined inside it.
# The close sits 16 beats before the end of row 31 of its band. A module
# bound into each macro counts its clock edges by the state of its enables,
# since the macro's energy depends on that state at the edge and the router
# can only weigh it by the enables' duty
define POWER_WINDOW
`timescale 1ns/1ps
module power_window;
  localparam int BAND_ROWS   = 32;
  localparam int CLOSE_BEATS = 16;

  string  test_name = "workload";
  string  dump_file = "power.vcd";
  bit     active = 1'b0;
  longint begin_ps;
  longint end_ps;
  int     cycles = 0;
  int     row_beats = 0;
  int     bands = 0;
  int     first_beat = -1;
  int     last_beat = -1;
  int     closes = 0;
  int     close_beat [$$];

  initial begin
    void'($$value$$plusargs("test=%s", test_name));
    void'($$value$$plusargs("power_vcd=%s", dump_file));
    $$dumpfile(dump_file);
    $$dumpvars(0, gdc_tb.dut);
    $$dumpoff;

    if (test_name == "idle") begin
      wait (gdc_tb.idle_window);
      @(posedge gdc_tb.clk);
      start();
      do begin
        @(posedge gdc_tb.clk);
        cycles++;
      end while (gdc_tb.idle_window);
      stop();
      $$display("POWER WINDOW %0d %0d %0d none none 0 0 0", begin_ps, end_ps, cycles);
    end else begin
      wait (gdc_tb.steady_end > 0);
      row_beats = gdc_tb.swath_row_beats[0];
      bands = gdc_tb.swath_height[0] / BAND_ROWS;
      for (int band = 0; band < bands; band++) begin
        close_beat.push_back(gdc_tb.swath_live_start[0] + (BAND_ROWS * band + BAND_ROWS - 1) * row_beats
                             + row_beats - 1 - CLOSE_BEATS);
      end
      if (bands == 0) begin
        $$display("POWER NO WINDOW: swath 0 of %0d rows closes no band", gdc_tb.swath_height[0]);
      end else begin
        wait (gdc_tb.live_index > gdc_tb.swath_live_start[0]);
        start();
        first_beat = gdc_tb.live_index - 1 - gdc_tb.swath_live_start[0];
        while (gdc_tb.live_index <= close_beat[bands - 1]) begin
          @(posedge gdc_tb.clk);
          cycles++;
        end
        repeat ($(POWER_TAIL)) begin
          @(posedge gdc_tb.clk);
          cycles++;
        end
        stop();
        last_beat = gdc_tb.live_index - 1 - gdc_tb.swath_live_start[0];
        foreach (close_beat[band]) begin
          if (close_beat[band] - gdc_tb.swath_live_start[0] >= first_beat &&
              close_beat[band] - gdc_tb.swath_live_start[0] <= last_beat) begin
            closes++;
          end
        end
        $$display("POWER WINDOW %0d %0d %0d %0d %0d %0d %0d %0d", begin_ps, end_ps, cycles,
                  first_beat, last_beat, row_beats, closes, bands);
      end
    end
  end

  task automatic start();
    $$dumpon;
    active = 1'b1;
    begin_ps = longint'($$realtime * 1000.0);
  endtask

  task automatic stop();
    active = 1'b0;
    end_ps = longint'($$realtime * 1000.0);
    $$dumpoff;
  endtask
endmodule

module power_macro_access #(parameter string CELL = "") (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire A_BIST_CLK,
  input wire A_BIST_MEN,
  input wire A_BIST_WEN,
  input wire A_BIST_REN
);
  int         functional [8] = '{default: 0};
  int         bist [8] = '{default: 0};
  int         unknown = 0;
  logic [2:0] functional_state;
  logic [2:0] bist_state;

  // Sampled mid-cycle, so that a count never races the enables at the edge
  always @(negedge gdc_tb.clk) begin
    functional_state = {A_MEN, A_WEN, A_REN};
    bist_state = {A_BIST_MEN, A_BIST_WEN, A_BIST_REN};
  end

  always @(posedge A_CLK) begin
    if (power_window.active) begin
      if ($$isunknown(functional_state)) unknown++;
      else functional[functional_state]++;
    end
  end

  always @(posedge A_BIST_CLK) begin
    if (power_window.active) begin
      if ($$isunknown(bist_state)) unknown++;
      else bist[bist_state]++;
    end
  end

  final begin
    $$display("POWER ACCESS %m %s %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", CELL,
      functional[0], functional[1], functional[2], functional[3],
      functional[4], functional[5], functional[6], functional[7],
      bist[0], bist[1], bist[2], bist[3], bist[4], bist[5], bist[6], bist[7], unknown);
  end
endmodule

$(foreach m,$(SRAMS),bind $(m) power_macro_access #(.CELL("$(m)")) power_access (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_BIST_CLK(A_BIST_CLK), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN));
)
endef

$(POWER_DIR):
	mkdir -p $@

# Rewritten only when its text changes, so that an edit elsewhere in this
# file does not repeat the simulations
$(POWER_DIR)/power_window.sv: POWER_FORCE | $(POWER_DIR)
	$(file > $@.new,$(POWER_WINDOW))
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

POWER_FORCE:

# ----------------------------------------------------------------------------
# Netlist and activity
# ----------------------------------------------------------------------------

$(POWER_DIR)/$(POWER_STAGE).v: $(POWER_ODB) | $(POWER_DIR)
	ODB=$(abspath $<) NETLIST=$(abspath $@) $(POWER_LAYOUT) flow/write_netlist.tcl > $(POWER_DIR)/netlist.log 2>&1

# Core clock of the grade whose folder holds the target
power_period = $(or $(POWER_PERIOD_$(1)),$(error no speed grade $(1) among $(POWER_GRADES)))

# The cells and the macros' functional view run in four states without
# delays, at the grade's clock. The run must pass its own checks on the
# netlist, or its activity is not used
$(POWER_DIR)/%.vcd: $(POWER_DIR)/$(POWER_STAGE).v $(POWER_DIR)/power_window.sv tb/gdc_tb.sv
	@mkdir -p $(@D)
	@rm -f $@ $(POWER_DIR)/$*.window
	@start=$$(date +%s); \
	$(POWER_SIM) sim --top gdc_tb --top power_window --timescale 1ns/1ps +define+FUNCTIONAL -nospecify \
	  --threads $(POWER_THREADS) --seed 1 $(POWER_MODELS) $< tb/gdc_tb.sv $(POWER_DIR)/power_window.sv \
	  +test=$(*F) +period_ns=$(call power_period,$(*D)) +power_vcd=$@ > $(POWER_DIR)/$*.sim.log 2>&1; \
	status=$$?; \
	echo "$*: simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -q "^BENCH PASS" $(POWER_DIR)/$*.sim.log || { tail -20 $(POWER_DIR)/$*.sim.log; rm -f $@; exit 1; }
	awk '/^POWER WINDOW/ { $$1 = $$2 = ""; print substr($$0, 3) }' $(POWER_DIR)/$*.sim.log > $(POWER_DIR)/$*.window
	@test -s $(POWER_DIR)/$*.window || { echo "$*: no window in $(POWER_DIR)/$*.sim.log"; rm -f $@; exit 1; }
	sed -n 's/^POWER ACCESS //p' $(POWER_DIR)/$*.sim.log > $(POWER_DIR)/$*.access
	@echo "$*: window $$(cat $(POWER_DIR)/$*.window) (begin ps, end ps, cycles, first and last beat, beats a row, closes, bands)"

POWER_CASES = $(foreach grade,$(POWER_GRADES),$(POWER_RUNS:%=$(grade)/%))

power-activity: $(POWER_CASES:%=$(POWER_DIR)/%.vcd)

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The flow exports the layout's own clock, so the grade's period is set here
$(POWER_DIR)/%.rpt: $(POWER_DIR)/%.vcd flow/power.tcl $(SDC_FILES)
	$(LAYOUT_ENV) GDC_CLK_PERIOD=$(call power_period,$(*D)) TYP_LIBS="$(POWER_TYP_LIBS)" \
	  ODB=$(abspath $(POWER_ODB)) SDC=$(POWER_SDC) SPEF="$(POWER_SPEF)" VCD=$(CURDIR)/$< \
	  WINDOW="$$(cat $(POWER_DIR)/$*.window)" RUN=$(*F) ACCESS=$(CURDIR)/$(POWER_DIR)/$*.access \
	  REPORT=$(CURDIR)/$@ $(POWER_LAYOUT) flow/power.tcl > $(POWER_DIR)/$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(POWER_DIR)/$*.log; exit 1; }

POWER_REPORTS = $(POWER_CASES:%=$(POWER_DIR)/%.rpt)

# $(call power_check,GRADE,REPORTS,OUTPUT[,OPTIONS]): the three reports in
# run order against the grade's own full load
power_check = python3 scripts/check_power.py --clock-ns $(call power_period,$(1)) $(4) $(2) > $(3)

# Both grades are judged and printed before the verdict. The figures go to a
# table beside each grade's reports
check-power: $(POWER_REPORTS)
	@status=0; \
	$(foreach grade,$(POWER_GRADES),rm -f $(POWER_DIR)/$(grade)/power.csv; \
	  echo "check-power: speed grade $(grade) MHz, $(call power_period,$(grade)) ns"; \
	  $(call power_check,$(grade),$(POWER_RUNS:%=$(POWER_DIR)/$(grade)/%.rpt),$(POWER_DIR)/$(grade)/check.txt,--table $(POWER_DIR)/$(grade)/power.csv) \
	  || status=1; cat $(POWER_DIR)/$(grade)/check.txt; echo;) \
	$(foreach grade,$(POWER_GRADES),echo "check-power: grade $(grade) MHz $$(tail -1 $(POWER_DIR)/$(grade)/check.txt | sed 's/.*: //')";) \
	exit $$status

# Five spoilt inputs of one grade must fail: the workload's report standing
# in for the idle run, a half-width report without its macro row, a
# half-width report carrying the workload's macro clock counts, a workload
# window that holds only one of its two band closes, and the other grade's
# idle report among them
POWER_BAD_GRADE  := 160
POWER_OTHER_GRADE = $(firstword $(filter-out $(POWER_BAD_GRADE),$(POWER_GRADES)))
POWER_GOOD       := $(POWER_DIR)/$(POWER_BAD_GRADE)
POWER_BAD        := $(POWER_GOOD)/bad

check-power-bad: $(POWER_REPORTS)
	@mkdir -p $(POWER_BAD)
	sed 's/^run .*/run         idle/' $(POWER_GOOD)/workload.rpt > $(POWER_BAD)/idle.rpt
	@if $(call power_check,$(POWER_BAD_GRADE),$(POWER_GOOD)/workload.rpt $(POWER_BAD)/idle.rpt \
	  $(POWER_GOOD)/half.rpt,$(POWER_BAD)/swapped.txt); then \
	  echo "check-power-bad: workload activity passed as idle"; exit 1; \
	fi
	@grep "^idle ratio.*FAIL" $(POWER_BAD)/swapped.txt
	sed '/^Macro /d' $(POWER_GOOD)/half.rpt > $(POWER_BAD)/half.rpt
	@if $(call power_check,$(POWER_BAD_GRADE),$(POWER_GOOD)/workload.rpt $(POWER_GOOD)/idle.rpt \
	  $(POWER_BAD)/half.rpt,$(POWER_BAD)/no_macro.txt); then \
	  echo "check-power-bad: a report without its macro row passed"; exit 1; \
	fi
	@grep "no Macro row" $(POWER_BAD)/no_macro.txt
	awk -v counts=$(POWER_GOOD)/workload.access \
	  'BEGIN { keep = 1 } /^section / { keep = 1 } /^section macro_access/ { print; while ((getline line < counts) > 0) print line; keep = 0; next } keep' \
	  $(POWER_GOOD)/half.rpt > $(POWER_BAD)/half_access.rpt
	@if $(call power_check,$(POWER_BAD_GRADE),$(POWER_GOOD)/workload.rpt $(POWER_GOOD)/idle.rpt \
	  $(POWER_BAD)/half_access.rpt,$(POWER_BAD)/busy_macros.txt); then \
	  echo "check-power-bad: half-width power with every macro busy passed"; exit 1; \
	fi
	@grep "^half ratio.*FAIL.*clock edges" $(POWER_BAD)/busy_macros.txt
	sed 's/^closes .*/closes      1/' $(POWER_GOOD)/workload.rpt > $(POWER_BAD)/workload_close.rpt
	@if $(call power_check,$(POWER_BAD_GRADE),$(POWER_BAD)/workload_close.rpt $(POWER_GOOD)/idle.rpt \
	  $(POWER_GOOD)/half.rpt,$(POWER_BAD)/one_close.txt); then \
	  echo "check-power-bad: a workload window with one band close passed"; exit 1; \
	fi
	@grep "holds 1 of 2 band closes" $(POWER_BAD)/one_close.txt
	@if $(call power_check,$(POWER_BAD_GRADE),$(POWER_GOOD)/workload.rpt $(POWER_DIR)/$(POWER_OTHER_GRADE)/idle.rpt \
	  $(POWER_GOOD)/half.rpt,$(POWER_BAD)/other_grade.txt); then \
	  echo "check-power-bad: an idle run of grade $(POWER_OTHER_GRADE) passed in grade $(POWER_BAD_GRADE)"; exit 1; \
	fi
	@grep "idle.rpt: core clock .* not the grade's" $(POWER_BAD)/other_grade.txt
	@echo "check-power-bad: the five spoilt inputs of grade $(POWER_BAD_GRADE) failed, as they must"

# ----------------------------------------------------------------------------
# Macro power that the sign-off adds at each grade
# ----------------------------------------------------------------------------

# Each workload macro's counted power, whatever the ratios' verdict. Reports
# that cannot be read leave no table
$(POWER_DIR)/%/macros.csv: $(POWER_DIR)/%/workload.rpt $(POWER_DIR)/%/idle.rpt $(POWER_DIR)/%/half.rpt
	rm -f $@
	-$(call power_check,$*,$^,$(@D)/macros.txt,--macro-table $@)
	@test -s $@ || { cat $(@D)/macros.txt; exit 1; }

# The sign-off's power check of each grade. Its power/instances.tsv holds each
# macro as the check weighs it, before the additions of macro_mw
POWER_SIGNOFF    := build/signoff_power
POWER_CONFIG_133 ?= signoff/gdc.toml
POWER_CONFIG_160 ?= signoff/gdc_160.toml

$(POWER_SIGNOFF)_%/report.json: $(FINAL_DEF)
	env -u GDC_CLK_PERIOD signoff run $(POWER_CONFIG_$*) --only power --out $(@D) -j $(THREADS) > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }

# The figures of macro_mw under [power] in each grade's configuration: the
# counted power per instance of each size less the sign-off's own
power-macro-mw: $(POWER_GRADES:%=$(POWER_DIR)/%/macros.csv) $(POWER_GRADES:%=$(POWER_SIGNOFF)_%/report.json)
	@$(foreach grade,$(POWER_GRADES),echo "power-macro-mw: speed grade $(grade) MHz, $(POWER_CONFIG_$(grade))"; \
	  python3 scripts/macro_power.py --clock-ns $(call power_period,$(grade)) \
	    $(POWER_DIR)/$(grade)/macros.csv $(POWER_SIGNOFF)_$(grade) || exit 1; echo;)

# The other grade's macro table against each sign-off run must fail
power-macro-mw-bad: $(POWER_GRADES:%=$(POWER_DIR)/%/macros.csv) $(POWER_GRADES:%=$(POWER_SIGNOFF)_%/report.json)
	@mkdir -p $(POWER_BAD)
	@if python3 scripts/macro_power.py --clock-ns $(call power_period,$(POWER_BAD_GRADE)) \
	  $(POWER_DIR)/$(POWER_OTHER_GRADE)/macros.csv $(POWER_SIGNOFF)_$(POWER_BAD_GRADE) > $(POWER_BAD)/macro_mw.txt; then \
	  echo "power-macro-mw-bad: grade $(POWER_OTHER_GRADE)'s macros passed for grade $(POWER_BAD_GRADE)"; exit 1; \
	fi
	@grep "not the grade's" $(POWER_BAD)/macro_mw.txt
	@echo "power-macro-mw-bad: the other grade's macro table failed, as it must"

# ----------------------------------------------------------------------------
# Static drop at 1.25 times full load
# ----------------------------------------------------------------------------

# Static drop is linear in the load, so the sign-off's drop at its workload
# power is scaled by 1.25. DROP_REPORT may name the report of a whole run
DROP_CONFIG ?= signoff/gdc_160.toml
DROP_OUT    ?= build/signoff_drop_160
DROP_REPORT ?= $(DROP_OUT)/report.json

$(DROP_OUT)/report.json: $(FINAL_DEF)
	env -u GDC_CLK_PERIOD signoff run $(DROP_CONFIG) --only power,ir --out $(@D) -j $(THREADS) > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }

check-drop: $(DROP_REPORT)
	python3 scripts/check_drop.py $<

# A drop of 1.7% on both rails, and a report without the drop figures, must fail
check-drop-bad: $(DROP_REPORT)
	@mkdir -p $(POWER_DIR)/bad
	sed 's/"text": "[0-9.]* % (at most/"text": "1.7 % (at most/' $< > $(POWER_DIR)/bad/drop_high.json
	@if python3 scripts/check_drop.py $(POWER_DIR)/bad/drop_high.json > $(POWER_DIR)/bad/drop_high.txt; then \
	  echo "check-drop-bad: a drop of 1.7% passed"; exit 1; \
	fi
	@grep "VDD: 2.1250% at 1.25 times full load, over 2%" $(POWER_DIR)/bad/drop_high.txt
	sed 's|"drop/|"rail/|g' $< > $(POWER_DIR)/bad/drop_none.json
	@if python3 scripts/check_drop.py $(POWER_DIR)/bad/drop_none.json > $(POWER_DIR)/bad/drop_none.txt; then \
	  echo "check-drop-bad: a report without drop figures passed"; exit 1; \
	fi
	@grep "no drop figure" $(POWER_DIR)/bad/drop_none.txt
	@echo "check-drop-bad: the two spoilt reports failed, as they must"

.PHONY: power-activity check-power check-power-bad power-macro-mw power-macro-mw-bad check-drop check-drop-bad POWER_FORCE
.SECONDARY: $(POWER_CASES:%=$(POWER_DIR)/%.vcd)

# ----------------------------------------------------------------------------
# Clock-pin energy of one scan flip-flop
# ----------------------------------------------------------------------------

# The same flop and states in laypnr and in OpenROAD, which the sign-off's
# power check runs. They weigh a pin's power group without a condition
# differently (run record power_compare.rst)
CELL_DIR     = $(POWER_DIR)/cell
CELL_LEFS    = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_ENV     = CELL=sg13g2_sdfrbpq_1 LEFS="$(CELL_LEFS)" LIB=$(CELL_TYP_LIB)

power-cell: flow/power_cell.tcl
	@mkdir -p $(CELL_DIR)/laypnr $(CELL_DIR)/openroad
	$(CELL_ENV) WORK=$(CURDIR)/$(CELL_DIR)/laypnr REPORT=$(CURDIR)/$(CELL_DIR)/laypnr.tsv \
	  $(LAYOUT_EXE) -no_init -no_splash -threads 1 -exit flow/power_cell.tcl > $(CELL_DIR)/laypnr.log 2>&1 \
	  || { tail -5 $(CELL_DIR)/laypnr.log; exit 1; }
	$(CELL_ENV) WORK=$(CURDIR)/$(CELL_DIR)/openroad REPORT=$(CURDIR)/$(CELL_DIR)/openroad.tsv \
	  openroad -no_init -no_splash -threads 1 -exit flow/power_cell.tcl > $(CELL_DIR)/openroad.log 2>&1 \
	  || { tail -5 $(CELL_DIR)/openroad.log; exit 1; }
	@paste $(CELL_DIR)/laypnr.tsv $(CELL_DIR)/openroad.tsv | awk -F'\t' 'NR == 1 { print "d\tq\tlaypnr_pj\topenroad_pj"; next } { print $$2 "\t" $$3 "\t" $$4 "\t" $$8 }'

.PHONY: power-cell
