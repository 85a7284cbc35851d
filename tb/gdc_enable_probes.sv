// ============================================================================
// gdc_enable_probes.sv  Macro enables and record queue gates
// ============================================================================

`timescale 1ns/1ps

// Enables are sampled in the middle of the cycle, where they hold the value
// that the macro takes at the next rising edge
module gdc_enable_watch (
  input logic men,
  input logic bist_men
);

  int id;

  initial begin
    gdc_tb.u_enable_probes.enrol_macro($sformatf("%m"), id);
  end

  always @(negedge gdc_tb.clk) begin
    gdc_tb.u_enable_probes.functional[id] = men;
    gdc_tb.u_enable_probes.bist[id] = bist_men;
  end

endmodule

module gdc_entry_watch (
  input logic gclk
);

  int id;

  initial begin
    gdc_tb.u_enable_probes.enrol_gate($sformatf("%m"), id);
  end

  always @(posedge gclk) begin
    if (id >= 0) begin
      gdc_tb.u_enable_probes.entry_pulsed[id] = 1'b1;
    end
  end

endmodule

module gdc_enable_probes;

  bind RM_IHPSG13_1P_256x16_c2_bm_bist gdc_enable_watch u_enable_watch (.men(A_MEN), .bist_men(A_BIST_MEN));
  bind RM_IHPSG13_1P_256x32_c2_bm_bist gdc_enable_watch u_enable_watch (.men(A_MEN), .bist_men(A_BIST_MEN));
  bind sg13g2_slgcp_1 gdc_entry_watch u_entry_watch (.gclk(GCLK));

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

  string macro_names [MACROS];
  bit    functional  [MACROS];
  bit    bist        [MACROS];
  int    macros_enrolled = 0;

  string entry_names  [ENTRIES];
  bit    entry_pulsed [ENTRIES];
  int    entries_enrolled = 0;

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

  task automatic enrol_macro(input string path, output int id);
    id = macros_enrolled < MACROS ? macros_enrolled : MACROS - 1;
    macro_names[id] = plain_name(path);
    functional[id] = 1'b0;
    bist[id] = 1'b0;
    macros_enrolled++;
  endtask

  // Only the gates of the record queue's entries are watched
  task automatic enrol_gate(input string path, output int id);
    string name;
    name = plain_name(path);
    id = -1;
    if (has_part(name, "u_defect_out.g_entry[")) begin
      id = entries_enrolled < ENTRIES ? entries_enrolled : ENTRIES - 1;
      entry_names[id] = name;
      entry_pulsed[id] = 1'b0;
      entries_enrolled++;
    end
  endtask

  // ==========================================================================
  // Idle at the ports
  // ==========================================================================

  // The block is idle as the clock gating rules define it: a stretch of
  // QUIET_CYCLES with both resets high, no beat offered, no record waiting,
  // no ring command and every swath that was started ended by its last record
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
        if (quiet_age >= QUIET_CYCLES && (functional[m] || bist[m])) begin
          probe_error($sformatf("macro %s has A_MEN %b and A_BIST_MEN %b %0d cycles into an idle stretch",
                                macro_names[m], functional[m], bist[m], quiet_age));
        end
        if (!bist_run && gdc_tb.rst_n && bist[m]) begin
          probe_error($sformatf("macro %s has A_BIST_MEN high in a run that never sets the BIST run bit",
                                macro_names[m]));
        end
      end
      if (quiet_age >= QUIET_CYCLES) begin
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
  // Reach
  // ==========================================================================

  initial begin
    #1;
    bist_run = gdc_tb.test_name == "bist";
  end

  final begin
    int misses;

    misses = 0;
    if (macros_enrolled != MACROS || entries_enrolled != ENTRIES) begin
      $display("ERROR enable probes: %0d macros and %0d record queue gates watched, expected %0d and %0d",
               macros_enrolled, entries_enrolled, MACROS, ENTRIES);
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
    $display("enable probes: %0d macros, idle checked %0d cycles, BIST enables outside BIST %0d cycles, %0d record queue gate edges for %0d records",
             macros_enrolled, idle_checked, outside_checked, entry_pulses, records_seen);
    if (misses != 0) begin
      $display("BENCH FAIL enable probes missed %0d of their cases", misses);
      $error("enable probes incomplete");
    end
  end

endmodule
