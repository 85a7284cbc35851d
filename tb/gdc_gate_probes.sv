// ============================================================================
// gdc_gate_probes.sv  Clock gates shut in idle and for disabled lanes
// ============================================================================

`timescale 1ns/1ps

// The watch is bound into the kit's gate cell, because cell instances keep
// their hierarchical names in the RTL and in flattened netlists alike, and
// the two spell them differently in a hierarchical reference
module gdc_gate_watch (
  input logic gclk
);

  int id;

  initial begin
    gdc_tb.u_gate_probes.enrol($sformatf("%m"), id);
  end

  always @(posedge gclk) begin
    gdc_tb.u_gate_probes.pulsed[id] = 1'b1;
  end

endmodule

module gdc_gate_probes;

  bind sg13g2_slgcp_1 gdc_gate_watch u_gate_watch (.gclk(GCLK));

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int QUIET_CYCLES = 64;
  localparam int RING_CYCLES  = 16;
  localparam int RESET_CYCLES = 32;
  localparam int QUIET_MIN    = 32;
  localparam int GATES        = 87;

  localparam int KIND_UNIT    = 0;
  localparam int KIND_LANE    = 1;
  localparam int KIND_MEMORY  = 2;
  localparam int KIND_GOLDEN  = 3;

  // ==========================================================================
  // Gate register
  // ==========================================================================

  string gate_names [GATES];
  int    gate_kind  [GATES];
  int    gate_index [GATES];
  bit    pulsed     [GATES];
  bit    reported   [GATES];
  int    gates_enrolled = 0;
  int    kind_count [4] = '{default: 0};

  function automatic bit has_part(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Netlists write escaped names, with a backslash and a closing space
  function automatic string gate_name(input string path);
    string plain;
    string prefix;
    string suffix;
    int    first;
    int    last;

    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        plain = {plain, string'(path[i])};
      end
    end
    prefix = "gdc_tb.dut.";
    suffix = ".u_cell.u_gate_watch";
    first = has_part(plain, prefix) ? prefix.len() : 0;
    last = plain.len() - 1;
    if (plain.len() > suffix.len() && plain.substr(plain.len() - suffix.len(), plain.len() - 1) == suffix) begin
      last = plain.len() - suffix.len() - 1;
    end
    return plain.substr(first, last);
  endfunction

  task automatic enrol(input string path, output int id);
    string name;
    int    kind;
    int    index;

    name = gate_name(path);
    kind = KIND_UNIT;
    index = 0;
    for (int i = 0; i < 6; i++) begin
      if (i < 4 && has_part(name, $sformatf("lane[%0d].u_lane.", i))) begin
        kind = KIND_LANE;
        index = i;
      end
      if (i < 4 && has_part(name, $sformatf("lane[%0d].u_mem.", i))) begin
        kind = KIND_MEMORY;
        index = i;
      end
      if (has_part(name, $sformatf("slot[%0d].u_gold_a.", i))) begin
        kind = KIND_GOLDEN;
        index = 0;
      end
      if (has_part(name, $sformatf("slot[%0d].u_gold_b.", i))) begin
        kind = KIND_GOLDEN;
        index = 1;
      end
    end

    // A gate beyond the count still gets a place, and the count check fails
    id = gates_enrolled < GATES ? gates_enrolled : GATES - 1;
    gate_names[id] = name;
    gate_kind[id] = kind;
    gate_index[id] = index;
    pulsed[id] = 1'b0;
    reported[id] = 1'b0;
    gates_enrolled++;
    kind_count[kind]++;
  endtask

  // ==========================================================================
  // Swaths seen at the ports
  // ==========================================================================

  // A swath's golden side opens with its first row-0 beat offered, and its
  // live side with its first live beat accepted. Counts restart at a core reset
  int          gold_swath    = -1;
  int          live_swath    = -1;
  int          swaths_ended  = 0;
  bit          gold_row0     = 1'b0;
  int          reset_age     = 0;
  int          quiet_age     = 0;
  int          ring_age      = 0;
  bit          quiet         = 1'b0;
  logic [3:0]  gold_mask     = 4'b1111;
  logic [3:0]  previous_mask = 4'b1111;
  logic [3:0]  lane_off      = 4'b0000;
  logic [1:0]  half_off      = 2'b00;

  longint      quiet_checked = 0;
  longint      lane_checked [4] = '{default: 0};
  longint      half_checked [2] = '{default: 0};

  function automatic logic [3:0] swath_mask(input int swath);
    logic [3:0] mask;
    if (swath < 0 || swath >= gdc_tb.swath_count) begin
      return 4'b1111;
    end
    mask = gdc_tb.swath_config[swath][35:32];
    return gdc_tb.mask_valid(mask) ? mask : 4'b1111;
  endfunction

  // The ports change on the falling edge, so the rising edge sees them
  // settled. A gate that opens at this edge is judged on the state that
  // includes this edge's inputs
  always @(posedge gdc_tb.clk) begin
    bit event_seen;

    if (!gdc_tb.rst_n) begin
      gold_swath = -1;
      live_swath = -1;
      swaths_ended = 0;
      gold_row0 = 1'b0;
      reset_age = 0;
    end else begin
      if (gdc_tb.gold_tvalid && gdc_tb.gold_tuser && !gold_row0) begin
        gold_swath++;
        gold_row0 = 1'b1;
      end
      if (gdc_tb.gold_tvalid && gdc_tb.gold_tready && !gdc_tb.gold_tuser) begin
        gold_row0 = 1'b0;
      end
      if (gdc_tb.live_tvalid && gdc_tb.live_tready && gdc_tb.live_tuser) begin
        live_swath++;
      end
      if (gdc_tb.defect_tvalid && gdc_tb.defect_tready && gdc_tb.defect_tlast) begin
        swaths_ended++;
      end
      if (reset_age < RESET_CYCLES) begin
        reset_age++;
      end
    end

    // Idle
    event_seen = !gdc_tb.rst_n || !gdc_tb.tap_trst_n || gdc_tb.gold_tvalid || gdc_tb.live_tvalid
               || gdc_tb.defect_tvalid || swaths_ended < gold_swath + 1;
    quiet_age = event_seen ? 0 : quiet_age + 1;
    quiet = quiet_age >= QUIET_CYCLES && ring_age >= RING_CYCLES;
    if (quiet) begin
      quiet_checked++;
    end

    // Disabled lanes and halves
    gold_mask = swath_mask(gold_swath);
    previous_mask = swath_mask(gold_swath - 1);
    for (int k = 0; k < 4; k++) begin
      lane_off[k] = reset_age >= RESET_CYCLES && gold_swath >= 0 && !gold_mask[k]
                  && (gold_swath == 0 || !previous_mask[k] || live_swath == gold_swath);
      if (lane_off[k]) begin
        lane_checked[k]++;
      end
    end
    half_off = {lane_off[3] & lane_off[2], lane_off[1] & lane_off[0]};
    for (int h = 0; h < 2; h++) begin
      if (half_off[h]) begin
        half_checked[h]++;
      end
    end
  end

  // A deferred ring update waits for the handshake in progress and then
  // runs its own, and a handshake waits while the core is in reset, so the
  // ring is idle 16 ring_clk cycles after its last command or reset
  always @(posedge gdc_tb.ring_clk) begin
    if (!gdc_tb.rst_n || !gdc_tb.ring_rst_n || gdc_tb.ring_update || gdc_tb.ring_capture) begin
      ring_age = 0;
    end else if (ring_age < RING_CYCLES) begin
      ring_age++;
    end
  end

  // Gates that pulsed at the last rising edge, judged half a cycle later
  always @(negedge gdc_tb.clk) begin
    for (int id = 0; id < GATES; id++) begin
      bit off;
      string rule;

      off = 1'b0;
      if (pulsed[id] && quiet) begin
        off = 1'b1;
        rule = $sformatf("in idle, %0d cycles after the last beat, record or reset and %0d ring_clk cycles after the last ring command or reset",
                         quiet_age, ring_age);
      end else if (pulsed[id] && (gate_kind[id] == KIND_LANE || gate_kind[id] == KIND_MEMORY)
                   && lane_off[gate_index[id]]) begin
        off = 1'b1;
        rule = $sformatf("in swath %0d, whose lane enable mask %b disables lane %0d", gold_swath, gold_mask,
                         gate_index[id]);
      end else if (pulsed[id] && gate_kind[id] == KIND_GOLDEN && half_off[gate_index[id]]) begin
        off = 1'b1;
        rule = $sformatf("in swath %0d, whose lane enable mask %b leaves half %s unused", gold_swath, gold_mask,
                         gate_index[id] ? "B" : "A");
      end
      if (off && !reported[id]) begin
        gdc_tb.report_error($sformatf("clock gate %s pulsed %s", gate_names[id], rule));
      end
      reported[id] = off;
      pulsed[id] = 1'b0;
    end
  end

  // ==========================================================================
  // Reach
  // ==========================================================================

  // The idle rule does not follow the BIST run bit, which only the TAP holds
  initial begin
    #1;
    if (gdc_tb.test_name == "bist") begin
      gdc_tb.report_error("the clock gate probes cannot judge a BIST run");
    end
  end

  // Every gate must be watched, the idle rule must have held for some
  // cycles, and each lane or half that a swath of the case disables must
  // have been checked. The testbench's verdict is the last line of a
  // passing run, so the counts follow it only on a miss or on request
  final begin
    int misses;
    logic [3:0] disabled;

    misses = 0;
    disabled = 4'b0000;
    if (gdc_tb.test_name != "idle") begin
      for (int s = 0; s < gdc_tb.swath_count; s++) begin
        disabled = disabled | ~swath_mask(s);
      end
    end
    if (gates_enrolled != GATES || kind_count[KIND_LANE] != 4 || kind_count[KIND_MEMORY] != 4
        || kind_count[KIND_GOLDEN] != 12) begin
      $display("ERROR clock gate probes: %0d gates watched (%0d lane, %0d line memory, %0d golden macro), expected %0d (4, 4, 12)",
               gates_enrolled, kind_count[KIND_LANE], kind_count[KIND_MEMORY], kind_count[KIND_GOLDEN], GATES);
      misses++;
    end
    if (quiet_checked < QUIET_MIN) begin
      $display("ERROR clock gate probes: the idle rule held for %0d cycles, fewer than %0d", quiet_checked, QUIET_MIN);
      misses++;
    end
    for (int k = 0; k < 4; k++) begin
      if (disabled[k] && lane_checked[k] == 0) begin
        $display("ERROR clock gate probes: lane %0d is disabled in the case but its gates were never checked", k);
        misses++;
      end
    end
    for (int h = 0; h < 2; h++) begin
      if (disabled[2 * h] && disabled[2 * h + 1] && half_checked[h] == 0) begin
        $display("ERROR clock gate probes: half %s is unused in the case but its macro gates were never checked",
                 h ? "B" : "A");
        misses++;
      end
    end
    if (misses != 0 || $test$plusargs("probe_counts")) begin
      $display("clock gate probes: %0d gates, idle rule held %0d cycles, disabled lanes checked %0d %0d %0d %0d cycles, halves %0d %0d",
               gates_enrolled, quiet_checked, lane_checked[0], lane_checked[1], lane_checked[2], lane_checked[3],
               half_checked[0], half_checked[1]);
    end
    if (misses != 0) begin
      $display("BENCH FAIL clock gate probes missed %0d of their cases", misses);
      $error("clock gate probes incomplete");
    end
  end

endmodule
