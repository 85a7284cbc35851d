// ============================================================================
// gdc_enable_probes.sv  Macro enables, record queue gates, write queues
// ============================================================================

`timescale 1ns/1ps

// Pins are sampled in the middle of the cycle, where they hold the value that
// the macro takes at the next rising edge. Each cycle's sample goes to the
// buffer of its parity, so that the probes read the last cycle's whole.
module gdc_enable_watch (
  input logic       men,
  input logic       wen,
  input logic       ren,
  input logic [7:0] addr,
  input logic       bist_men
);

  int id;

  initial begin
    gdc_tb.u_enable_probes.enrol_macro($sformatf("%m"), id);
  end

  always @(negedge gdc_tb.clk) begin
    int parity;
    parity = int'(gdc_tb.cycle & 1);
    gdc_tb.u_enable_probes.functional[id] = men === 1'b1;
    gdc_tb.u_enable_probes.bist[id] = bist_men === 1'b1;
    gdc_tb.u_enable_probes.writes[parity][id] = men === 1'b1 && wen === 1'b1;
    gdc_tb.u_enable_probes.reads[parity][id] = men === 1'b1 && ren === 1'b1;
    gdc_tb.u_enable_probes.addresses[parity][id] = addr;
  end

endmodule

module gdc_entry_watch (
  input logic gclk,
  input logic gate
);

  int id;
  int queue_id;

  initial begin
    gdc_tb.u_enable_probes.enrol_gate($sformatf("%m"), id, queue_id);
  end

  always @(posedge gclk) begin
    if (id >= 0) begin
      gdc_tb.u_enable_probes.entry_pulsed[id] = 1'b1;
    end
  end

  // The latch of the gate is open while the clock is low, so its enable in
  // the middle of the cycle decides the next edge
  always @(negedge gdc_tb.clk) begin
    if (queue_id >= 0) begin
      gdc_tb.u_enable_probes.fills[int'(gdc_tb.cycle & 1)][queue_id] = gate === 1'b1;
    end
  end

endmodule

module gdc_enable_probes;

  bind RM_IHPSG13_1P_256x16_c2_bm_bist gdc_enable_watch u_enable_watch (
    .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .bist_men(A_BIST_MEN));
  bind RM_IHPSG13_1P_256x32_c2_bm_bist gdc_enable_watch u_enable_watch (
    .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .bist_men(A_BIST_MEN));
  bind sg13g2_slgcp_1 gdc_entry_watch u_entry_watch (.gclk(GCLK), .gate(GATE));

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int MACROS        = 16;
  localparam int ENTRIES       = 15;
  localparam int QUIET_CYCLES  = 64;
  localparam int QUIET_MIN     = 32;
  localparam int RECORD_EDGES  = 9;
  localparam int REPORT_LIMIT  = 4;

  // ==========================================================================
  // Watched cells
  // ==========================================================================

  string      macro_names [MACROS];
  bit         functional  [MACROS];
  bit         bist        [MACROS];
  bit         writes      [2][MACROS];
  bit         reads       [2][MACROS];
  logic [7:0] addresses   [2][MACROS];
  int         macro_half  [MACROS];
  int         macro_slot  [MACROS];
  int         macros_enrolled = 0;

  string entry_names  [ENTRIES];
  bit    entry_pulsed [ENTRIES];
  int    entries_enrolled = 0;

  // Pending-write queue entries, numbered by half, lane and entry
  bit    fills [2][16];
  int    queue_gates = 0;

  function automatic bit has_part(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Netlists write escaped names, with a backslash and a closing space
  function automatic string plain_name(input string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        plain = {plain, string'(path[i])};
      end
    end
    return plain;
  endfunction

  function automatic string short_name(input string path, input string suffix);
    string plain;
    string prefix;
    int    first;
    int    last;
    plain = plain_name(path);
    prefix = "gdc_tb.dut.";
    first = has_part(plain, prefix) ? prefix.len() : 0;
    last = plain.len() - 1;
    if (plain.len() > suffix.len() && plain.substr(plain.len() - suffix.len(), plain.len() - 1) == suffix) begin
      last = plain.len() - suffix.len() - 1;
    end
    return plain.substr(first, last);
  endfunction

  task automatic enrol_macro(input string path, output int id);
    id = macros_enrolled < MACROS ? macros_enrolled : MACROS - 1;
    macro_names[id] = short_name(path, ".u_enable_watch");
    functional[id] = 1'b0;
    bist[id] = 1'b0;
    macro_half[id] = -1;
    macro_slot[id] = -1;
    for (int s = 0; s < 6; s++) begin
      if (has_part(macro_names[id], $sformatf("slot[%0d].u_gold_a.", s))) begin
        macro_half[id] = 0;
        macro_slot[id] = s;
      end
      if (has_part(macro_names[id], $sformatf("slot[%0d].u_gold_b.", s))) begin
        macro_half[id] = 1;
        macro_slot[id] = s;
      end
    end
    for (int p = 0; p < 2; p++) begin
      writes[p][id] = 1'b0;
      reads[p][id] = 1'b0;
    end
    macros_enrolled++;
  endtask

  // The gates of the record queue's entries and of the pending-write queues'
  // entries are watched
  task automatic enrol_gate(input string path, output int id, output int queue_id);
    string name;
    name = plain_name(path);
    id = -1;
    queue_id = -1;
    if (has_part(name, "u_defect_out.g_entry[")) begin
      id = entries_enrolled < ENTRIES ? entries_enrolled : ENTRIES - 1;
      entry_names[id] = short_name(path, ".u_entry_watch");
      entry_pulsed[id] = 1'b0;
      entries_enrolled++;
    end
    for (int h = 0; h < 2; h++) begin
      for (int x = 0; x < 2; x++) begin
        for (int e = 0; e < 4; e++) begin
          if (has_part(name, $sformatf("u_golden.half[%0d].u_queue.part[%0d].entry[%0d].u_gate.", h, x, e))) begin
            queue_id = 8 * h + 4 * x + e;
            fills[0][queue_id] = 1'b0;
            fills[1][queue_id] = 1'b0;
            queue_gates++;
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Idle at the ports
  // ==========================================================================

  // The block is idle as the clock gating rules define it: a stretch of
  // QUIET_CYCLES with both resets high, no beat offered, no record waiting,
  // no ring command and every swath that was started ended by its last record.
  // The BIST run bit is held in the TAP and seen at no port, so the idle rule
  // is left out of the BIST run.
  int  gold_swaths  = 0;
  int  swaths_ended = 0;
  bit  gold_row0    = 1'b0;
  int  quiet_age    = 0;
  bit  bist_run     = 1'b0;

  longint idle_checked    = 0;
  longint outside_checked = 0;
  int     reports         = 0;

  task automatic probe_error(input string text);
    if (reports < REPORT_LIMIT) begin
      gdc_tb.report_error(text);
    end
    reports++;
  endtask

  always @(posedge gdc_tb.clk) begin
    bit event_seen;

    if (!gdc_tb.rst_n) begin
      gold_swaths = 0;
      swaths_ended = 0;
      gold_row0 = 1'b0;
    end else begin
      if (gdc_tb.gold_tvalid && gdc_tb.gold_tuser && !gold_row0) begin
        gold_swaths++;
        gold_row0 = 1'b1;
      end
      if (gdc_tb.gold_tvalid && gdc_tb.gold_tready && !gdc_tb.gold_tuser) begin
        gold_row0 = 1'b0;
      end
      if (gdc_tb.defect_tvalid && gdc_tb.defect_tready && gdc_tb.defect_tlast) begin
        swaths_ended++;
      end
    end

    event_seen = !gdc_tb.rst_n || !gdc_tb.tap_trst_n || gdc_tb.gold_tvalid || gdc_tb.live_tvalid
               || gdc_tb.defect_tvalid || gdc_tb.ring_update || gdc_tb.ring_capture
               || swaths_ended < gold_swaths;
    quiet_age = event_seen ? 0 : quiet_age + 1;

    // Enables of the cycle that ended at this edge
    if (gdc_tb.checks_on) begin
      for (int m = 0; m < MACROS; m++) begin
        if (!bist_run && quiet_age >= QUIET_CYCLES && (functional[m] || bist[m])) begin
          probe_error($sformatf("macro %s has A_MEN %b and A_BIST_MEN %b %0d cycles into an idle stretch",
                                macro_names[m], functional[m], bist[m], quiet_age));
        end
        if (!bist_run && gdc_tb.rst_n && bist[m]) begin
          probe_error($sformatf("macro %s has A_BIST_MEN high in a run that never sets the BIST run bit",
                                macro_names[m]));
        end
      end
      if (!bist_run && quiet_age >= QUIET_CYCLES) begin
        idle_checked++;
      end
      if (!bist_run && gdc_tb.rst_n) begin
        outside_checked++;
      end
    end
  end

  // ==========================================================================
  // Record queue entries
  // ==========================================================================

  // An entry is clocked only at the edge at which a record is written into it,
  // and a record reaches the record output RECORD_EDGES edges after its beat
  // is accepted. The testbench has counted this edge and marked the record
  // due by the time of the falling edge.
  longint entry_pulses   = 0;
  longint records_seen   = 0;

  always @(negedge gdc_tb.clk) begin
    int pulses;
    bit arriving;

    pulses = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      pulses = pulses + int'(entry_pulsed[e]);
    end
    arriving = gdc_tb.record_due[int'((gdc_tb.cycle - RECORD_EDGES) & 15)];
    if (gdc_tb.checks_on && gdc_tb.rst_n && gdc_tb.records_checked) begin
      records_seen = records_seen + longint'(arriving);
      entry_pulses = entry_pulses + longint'(pulses);
      if (pulses > int'(arriving)) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (entry_pulsed[e]) begin
            probe_error($sformatf("record queue gate %s passed a clock edge at cycle %0d with %0d records arriving",
                                  entry_names[e], gdc_tb.cycle, int'(arriving)));
          end
        end
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      entry_pulsed[e] = 1'b0;
    end
  end

  // ==========================================================================
  // Pending-write queues
  // ==========================================================================

  // The entries of each lane are followed from their gates and the macro
  // writes. A lane hands over its words in order, each either written
  // straight into its macro or queued in the entry whose gate opens, and a
  // queued word leaves with the write of its lane's address. The slot of a
  // lane's row is learnt from its first direct write. A live beat is not
  // accepted while a lane has all four entries waiting for macros that the
  // read of the beat uses (section 4.3). The readiness is a register that is
  // worked out a beat ahead, so a read two cycles after a read that finds a
  // lane so must not use the macros of all four entries again.
  bit     entry_valid [2][2][4];
  int     entry_index [2][2][4];
  int     entry_slot  [2][2][4];
  int     lane_index  [2][2];
  int     lane_slot   [2][2];
  bit         held_ring  [4];
  int         held_lane  [4];
  logic [5:0] held_slots [4];
  longint lane_held   [4] = '{default: 0};
  longint queued      [4] = '{default: 0};
  longint drained     [4] = '{default: 0};

  task automatic queue_reset();
    for (int h = 0; h < 2; h++) begin
      for (int x = 0; x < 2; x++) begin
        for (int e = 0; e < 4; e++) begin
          entry_valid[h][x][e] = 1'b0;
        end
        lane_index[h][x] = 127;
        lane_slot[h][x] = -1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      held_ring[i] = 1'b0;
    end
  endtask

  initial begin
    queue_reset();
  end

  always @(negedge gdc_tb.clk) begin
    int         last;
    int         previous;
    logic [5:0] read_slots [2];
    bit         held;
    int         lane;

    last = int'((gdc_tb.cycle - 1) & 1);
    previous = int'((gdc_tb.cycle - 1) & 3);

    if (!gdc_tb.rst_n || !gdc_tb.checks_on) begin
      queue_reset();
    end else begin

      // Macros read in the last cycle
      read_slots[0] = '0;
      read_slots[1] = '0;
      for (int m = 0; m < MACROS; m++) begin
        if (macro_half[m] >= 0 && reads[last][m]) begin
          read_slots[macro_half[m]][macro_slot[m]] = 1'b1;
        end
      end

      // A lane found held by a read two cycles before
      begin
        int earlier;
        int half;
        earlier = int'((gdc_tb.cycle - 3) & 3);
        half = held_lane[earlier] / 2;
        if (held_ring[earlier] && (read_slots[half] & held_slots[earlier]) == held_slots[earlier]) begin
          probe_error($sformatf("live read at cycle %0d uses the macros of all four queue entries of lane %0d, which a read two cycles before already found waiting",
                                gdc_tb.cycle - 1, held_lane[earlier]));
        end
      end

      // Lanes held by this read
      held = 1'b0;
      lane = 0;
      held_slots[previous] = '0;
      for (int h = 0; h < 2; h++) begin
        for (int x = 0; x < 2; x++) begin
          bit all;
          all = read_slots[h] != 0;
          for (int e = 0; e < 4; e++) begin
            all = all && entry_valid[h][x][e] && entry_slot[h][x][e] >= 0 && read_slots[h][entry_slot[h][x][e]];
          end
          if (all) begin
            held = 1'b1;
            lane = 2 * h + x;
            lane_held[2 * h + x]++;
            for (int e = 0; e < 4; e++) begin
              held_slots[previous][entry_slot[h][x][e]] = 1'b1;
            end
          end
        end
      end
      held_ring[previous] = held;
      held_lane[previous] = lane;

      // Writes: a queued word leaving, or a lane word written straight
      for (int m = 0; m < MACROS; m++) begin
        if (macro_half[m] >= 0 && writes[last][m]) begin
          int  h;
          int  x;
          int  index;
          bit  drain;
          h = macro_half[m];
          x = int'(addresses[last][m][7]);
          index = int'(addresses[last][m][6:0]);
          drain = 1'b0;
          for (int e = 0; e < 4; e++) begin
            if (entry_valid[h][x][e] && entry_index[h][x][e] == index) begin
              entry_valid[h][x][e] = 1'b0;
              drain = 1'b1;
              drained[2 * h + x]++;
            end
          end
          if (!drain) begin
            for (int e = 0; e < 4; e++) begin
              if (entry_valid[h][x][e] && entry_slot[h][x][e] < 0 && entry_index[h][x][e] < index) begin
                entry_slot[h][x][e] = macro_slot[m];
              end
            end
            lane_index[h][x] = index;
            lane_slot[h][x] = macro_slot[m];
          end
        end
      end

      // Words queued
      for (int h = 0; h < 2; h++) begin
        for (int x = 0; x < 2; x++) begin
          for (int e = 0; e < 4; e++) begin
            if (fills[last][8 * h + 4 * x + e]) begin
              if (lane_index[h][x] == 127) begin
                lane_slot[h][x] = -1;
              end
              lane_index[h][x] = (lane_index[h][x] + 1) % 128;
              if (entry_valid[h][x][e]) begin
                probe_error($sformatf("pending-write queue entry %0d of lane %0d filled while it still holds word %0d",
                                      e, 2 * h + x, entry_index[h][x][e]));
              end
              entry_valid[h][x][e] = 1'b1;
              entry_index[h][x][e] = lane_index[h][x];
              entry_slot[h][x][e] = lane_slot[h][x];
              queued[2 * h + x]++;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Reach
  // ==========================================================================

  initial begin
    #1;
    bist_run = gdc_tb.test_name == "bist";
  end

  final begin
    int misses;

    misses = 0;
    if (macros_enrolled != MACROS || entries_enrolled != ENTRIES || queue_gates != 16) begin
      $display("ERROR enable probes: %0d macros, %0d record queue gates and %0d pending-write gates watched, expected %0d, %0d and 16",
               macros_enrolled, entries_enrolled, queue_gates, MACROS, ENTRIES);
      misses++;
    end
    if (gdc_tb.test_name == "idle" && idle_checked < QUIET_MIN) begin
      $display("ERROR enable probes: the macro enables were checked in %0d idle cycles, fewer than %0d",
               idle_checked, QUIET_MIN);
      misses++;
    end
    if (!bist_run && outside_checked == 0) begin
      $display("ERROR enable probes: the BIST enables were never checked outside BIST");
      misses++;
    end
    if ((gdc_tb.test_name == "stalls" || gdc_tb.test_name == "band_shift") && entry_pulses == 0) begin
      $display("ERROR enable probes: no record was written into the record queue under back-pressure, so its gates were never checked with a record held");
      misses++;
    end
    if ((gdc_tb.test_name == "half" || gdc_tb.stripe_lag[0] > 0 || gdc_tb.stripe_lag[1] > 0)
        && (lane_held[0] == 0 || lane_held[1] == 0)) begin
      $display("ERROR enable probes: a read found all four queue entries of lanes 0 and 1 waiting for its macros in %0d and %0d cycles, and each lane must be held so",
               lane_held[0], lane_held[1]);
      misses++;
    end
    $display("enable probes: %0d macros, idle checked %0d cycles, BIST enables outside BIST %0d cycles, %0d record queue gate edges for %0d records",
             macros_enrolled, idle_checked, outside_checked, entry_pulses, records_seen);
    $display("enable probes: words queued %0d %0d %0d %0d, drained %0d %0d %0d %0d, all four entries held by a read %0d %0d %0d %0d cycles",
             queued[0], queued[1], queued[2], queued[3], drained[0], drained[1], drained[2], drained[3],
             lane_held[0], lane_held[1], lane_held[2], lane_held[3]);
    if (misses != 0) begin
      $display("BENCH FAIL enable probes missed %0d of their cases", misses);
      $error("enable probes incomplete");
    end
  end

endmodule
