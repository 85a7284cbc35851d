// ============================================================================
// gdc_tb.sv  Self-checking testbench of the golden-die comparator
// ============================================================================

`timescale 1ns/1ps

module gdc_tb;

  // ==========================================================================
  // Limits and codes
  // ==========================================================================

  localparam int MAX_GOLD_BEATS = 65536;
  localparam int MAX_LIVE_BEATS = 131072;
  localparam int MAX_RECORDS    = 65536;
  localparam int MAX_SWATHS     = 8;
  localparam int MAX_BANDS      = 64;
  localparam int META_LINES     = 4 + 3 * MAX_SWATHS;

  localparam int LATENCY_LIMIT  = 11;
  localparam int RECORD_EDGES   = 9;
  localparam int CREDIT_LIMIT   = 6;
  localparam int ROW_LIMIT      = 512;
  localparam int STEADY_ROW     = 4;
  localparam int RELEASE_EDGES  = 3;
  localparam int READY_EDGES    = 12;
  localparam int STALL_LIMIT    = 10000;
  localparam int ERROR_LIMIT    = 10;
  localparam int IDLE_CYCLES    = 4000;
  localparam int POLL_LIMIT     = 400;
  localparam int HOLD_CYCLES    = 300;
  localparam int PAUSE_ROW      = 9;
  localparam int PAUSE_BEATS    = 8;
  localparam int PAUSE_CYCLES   = 100;
  localparam int PAUSE_HOLD     = 64;
  localparam int COLUMN_SETTLE  = 64;
  localparam int HELD_ROW       = 8;
  localparam int HELD_WORDS     = 40;
  localparam int CODE_SLACK     = 4;
  localparam int MIN_HEIGHT     = 8;
  localparam int BIST_ROW       = 5;
  localparam int BIST_SETTLE    = 2 * ROW_LIMIT + 3;
  localparam int BIST_START     = 3;
  localparam int BIST_EDGES     = 8;
  localparam int FRAMING_BEATS  = 8;
  localparam int FRAMING_WAIT   = 2000;
  localparam int LANE_BEATS     = 6;
  localparam int OFFSET_LIMIT   = 8;
  localparam real RING_HALF_NS  = 20.0;
  localparam real TAP_HALF_NS   = 25.0;

  // Core resets in a status capture, from the ring_clk edge that samples ring_capture
  localparam int  STATUS_RESETS   = 4;
  localparam real STATUS_RESET_NS = 16.0;
  localparam real STATUS_RESET_AT [STATUS_RESETS] = '{44.0, 50.0, 56.0, 62.0};

  localparam logic [31:0] IDCODE          = 32'h16DC_0001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;

  localparam logic [51:0] RING_PATTERN    = 52'hA_5C3F_0912_D6E7;
  localparam logic [51:0] STAGED_WORD     = 52'h20_0000_0000;
  localparam logic [51:0] STAGED_CONFIG   = 52'h30_0000_0000;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk   = 1'b0;
  logic        rst_n = 1'b1;

  logic [63:0] gold_tdata  = '0;
  logic [1:0]  gold_tdest  = '0;
  logic        gold_tlast  = 1'b0;
  logic        gold_tuser  = 1'b0;
  logic        gold_tvalid = 1'b0;
  wire         gold_tready;

  logic [31:0] live_tdata  = '0;
  logic        live_tlast  = 1'b0;
  logic        live_tuser  = 1'b0;
  logic        live_tvalid = 1'b0;
  wire         live_tready;

  wire  [63:0] defect_tdata;
  wire         defect_tlast;
  wire         defect_tvalid;
  logic        defect_tready = 1'b1;

  logic        ring_clk     = 1'b0;
  logic        ring_rst_n   = 1'b1;
  logic        ring_sdi     = 1'b0;
  wire         ring_sdo;
  logic        ring_shift   = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update  = 1'b0;

  logic        tap_tck    = 1'b0;
  logic        tap_trst_n = 1'b1;
  logic        tap_tms    = 1'b1;
  logic        tap_tdi    = 1'b0;
  wire         tap_tdo;

  logic        scan_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = '0;
  wire  [7:0]  scan_out;

  gdc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .gold_tdata    (gold_tdata),
    .gold_tdest    (gold_tdest),
    .gold_tlast    (gold_tlast),
    .gold_tuser    (gold_tuser),
    .gold_tvalid   (gold_tvalid),
    .gold_tready   (gold_tready),
    .live_tdata    (live_tdata),
    .live_tlast    (live_tlast),
    .live_tuser    (live_tuser),
    .live_tvalid   (live_tvalid),
    .live_tready   (live_tready),
    .defect_tdata  (defect_tdata),
    .defect_tlast  (defect_tlast),
    .defect_tvalid (defect_tvalid),
    .defect_tready (defect_tready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_sdi      (ring_sdi),
    .ring_sdo      (ring_sdo),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

`ifdef GDC_PROBES
  // Internal checks of the probe build
  gdc_gate_probes u_gate_probes ();
  gdc_enable_probes u_enable_probes ();
`endif

  // ==========================================================================
  // Vectors from the reference model
  // ==========================================================================

  logic [51:0] meta         [META_LINES];
  logic [67:0] gold_beats   [MAX_GOLD_BEATS];
  int          gold_order   [MAX_GOLD_BEATS];
  logic [33:0] live_beats   [MAX_LIVE_BEATS];
  logic [64:0] records      [MAX_RECORDS];
  logic [9:0]  band_offsets [MAX_BANDS];
  logic [33:0] band_closes  [MAX_BANDS];

  int          gold_count;
  int          live_count;
  int          record_count;
  int          swath_count;
  int          band_count;
  int          close_count;
  bit          masks_valid;

  logic [51:0] swath_config     [MAX_SWATHS];
  logic [9:0]  swath_offset     [MAX_SWATHS];
  logic [23:0] swath_best       [MAX_SWATHS];
  int          swath_height     [MAX_SWATHS];
  int          swath_row_beats  [MAX_SWATHS];
  int          swath_first_beat [MAX_SWATHS];
  int          swath_live_start [MAX_SWATHS + 1];
  int          swath_gold_start [MAX_SWATHS + 1];
  int          swath_band_start [MAX_SWATHS];
  int          swath_close_start [MAX_SWATHS];
  int          swath_end_row    [MAX_SWATHS];
  int          swath_gold_ready [MAX_SWATHS];
  int          expected_ends;
  int          expected_empty_ends;
  bit          beat_record  [MAX_LIVE_BEATS];

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name     = "workload";
  string       case_name;
  string       cases_folder  = "tests/cases/";
  string       phase         = "power-on";
  real         period_ns     = 7.518;
  int          seed          = 1;
  int          errors        = 0;
  longint      cycle         = 0;
  longint      cycle_limit   = 64'd1_000_000_000;
  longint      last_progress = 0;

  bit          checks_on     = 1'b0;
  bit          traffic_on    = 1'b0;
  bit          bist_window   = 1'b0;
  bit          idle_window   = 1'b0;
  int          reset_edges   = 0;
  int          release_edges = 0;

  bit          gold_run     = 1'b0;
  bit          live_run     = 1'b0;
  bit          gold_fired   = 1'b0;
  bit          live_fired   = 1'b0;
  int          gold_index   = 0;
  int          live_index   = 0;
  int          gold_limit   = 0;
  int          live_limit   = 0;
  int          gold_gap     = 0;
  int          live_gap     = 0;
  int          ready_gap    = 0;
  bit          random_gaps  = 1'b0;
  bit          random_ready = 1'b0;

  longint      accept_cycle [MAX_LIVE_BEATS];
  int          steady_begin = 0;
  int          steady_end   = 0;
  int          live_waits   = 0;

  int          record_index   = 0;
  int          record_swath   = 0;
  bit          record_waiting = 1'b0;
  bit          record_held    = 1'b0;
  logic [64:0] held_record    = '0;
  longint      last_transfer  = 0;
  int          latency_fixed  = -1;
  int          latency_max    = 0;
  int          ends_seen      = 0;
  int          empty_ends     = 0;

  bit          record_due [16];
  int          queue_after [4];
  int          queue_held     = 0;
  int          queue_peak     = 0;
  int          queue_full     = 0;

  int          stripe_lag [4] = '{default: 0};
  bit          stripes_lagged = 1'b0;
  int          lagged_waits [2] = '{default: 0};
  int          lagged_from    = 0;

  int          ring_ticket   = 0;
  int          ring_serving  = 0;
  int          restage_swath = -1;
  int          paused_swath  = -1;
  bit          clear_next    = 1'b0;
  bit          shorts_done   = 1'b0;
  int          configured    = 0;
  bit          configs_early = 1'b0;
  int          column_held   = -1;
  int          held_swath  = -1;
  int          held_words  = 0;
  int          held_beat   = -1;

  // Depth cases in run order
  localparam int DEPTH_CASES = 8;
  localparam int DEPTH_LANE  [DEPTH_CASES] = '{0, 1, 2, 3, 0, 3, 2, 1};
  localparam int DEPTH_WORDS [DEPTH_CASES] = '{4, 3, 3, 3, 3, 4, 4, 4};
  localparam int DEPTH_SWATH [DEPTH_CASES] = '{0, 0, 0, 0, 0, 2, 2, 2};
  int          depth_row   [DEPTH_CASES];
  int          depth_held  [DEPTH_CASES];

  bit          records_checked = 1'b1;
  int          gold_cut        = -1;
  int          gold_skip       = -1;
  bit          framing_records = 1'b0;
  int          framing_record  = -1;
  int          framing_count   = 0;
  int          stripe_taken [4] = '{default: 0};
  int          stripe_packets [4] = '{default: 0};
  bit [1:0]    live_flip [int];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ring and test clocks at unrelated phases
  initial begin
    #3.3;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  initial begin
    #11.7;
    forever #(TAP_HALF_NS) tap_tck = ~tap_tck;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  task automatic report_error(input string text);
    errors = errors + 1;
    $display("ERROR at %0t, cycle %0d (%s): %s", $realtime, cycle, phase, text);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  function automatic string offset_text(input logic [9:0] offset);
    return $sformatf("(x %0d, y %0d quarter pixels)", $signed(offset[4:0]), $signed(offset[9:5]));
  endfunction

  // ==========================================================================
  // Case loading
  // ==========================================================================

  function automatic int row_beats_of(input logic [3:0] mask);
    int first;
    int last;
    first = 0;
    last = 3;
    while (!mask[first]) first++;
    while (!mask[last]) last--;
    return 128 * (last - first + 1);
  endfunction

  function automatic int first_beat_of(input logic [3:0] mask);
    int first;
    first = 0;
    while (!mask[first]) first++;
    return 128 * first;
  endfunction

  function automatic bit mask_valid(input logic [3:0] mask);
    case (mask)
      4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0110, 4'b1100, 4'b0111, 4'b1110, 4'b1111: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // First golden beat of a row of a swath, counted by the packet ends of its stripes
  function automatic int gold_row_first(input int swath, input int row);
    int packets;
    int index;
    packets = 0;
    index = swath_gold_start[swath];
    while (index < swath_gold_start[swath + 1] && packets < row * swath_row_beats[swath] / 128) begin
      if (gold_beats[index][66]) begin
        packets++;
      end
      index++;
    end
    return index;
  endfunction

  task automatic load_case();
    string folder;
    logic [3:0] mask;
    int height;
    int bands;

    folder = {cases_folder, case_name, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    gold_count = int'(meta[0]);
    live_count = int'(meta[1]);
    record_count = int'(meta[2]);
    swath_count = int'(meta[3]);
    if (swath_count < 1) begin
      report_error($sformatf("no swath read from %smeta.hex", folder));
      finish_run();
    end
    if (gold_count > MAX_GOLD_BEATS || live_count > MAX_LIVE_BEATS || record_count > MAX_RECORDS ||
        swath_count > MAX_SWATHS) begin
      report_error($sformatf("case %s is larger than the bench holds", case_name));
      finish_run();
    end

    $readmemh({folder, "gold.hex"}, gold_beats, 0, gold_count - 1);
    for (int i = 0; i < gold_count; i++) begin
      gold_order[i] = i;
    end
    $readmemh({folder, "live.hex"}, live_beats, 0, live_count - 1);
    if (record_count > 0) begin
      $readmemh({folder, "records.hex"}, records, 0, record_count - 1);
    end

    // Swath geometry
    masks_valid = 1'b1;
    band_count = 0;
    close_count = 0;
    swath_live_start[0] = 0;
    for (int s = 0; s < swath_count; s++) begin
      swath_end_row[s] = -1;
      swath_config[s] = meta[4 + s];
      swath_offset[s] = meta[4 + swath_count + s][9:0];
      swath_best[s] = meta[4 + 2 * swath_count + s][23:0];
      mask = swath_config[s][35:32];
      if (!mask_valid(mask)) begin
        masks_valid = 1'b0;
        mask = 4'b1111;
      end
      height = int'(swath_config[s][50:36]);
      if (height < 8) begin
        height = 8;
      end
      swath_height[s] = height;
      swath_row_beats[s] = row_beats_of(mask);
      swath_first_beat[s] = first_beat_of(mask);
      swath_live_start[s + 1] = swath_live_start[s] + height * swath_row_beats[s];
      swath_band_start[s] = band_count;
      bands = (height + 31) / 32;
      band_count = band_count + bands;
      swath_close_start[s] = close_count;
      close_count = close_count + height / 32;
    end
    if (band_count > MAX_BANDS) begin
      report_error($sformatf("case %s has more bands than the bench holds", case_name));
      finish_run();
    end
    $readmemh({folder, "bands.hex"}, band_offsets, 0, band_count - 1);
    if (close_count > 0) begin
      $readmemh({folder, "closes.hex"}, band_closes, 0, close_count - 1);
    end

    if (swath_live_start[swath_count] != live_count) begin
      report_error($sformatf("live beats (%0d) disagree with the swath configurations (%0d)",
                             live_count, swath_live_start[swath_count]));
    end
    for (int s = 0; s < swath_count; s++) begin
      if (swath_live_start[s] < live_count && !live_beats[swath_live_start[s]][33]) begin
        report_error($sformatf("live beat %0d opens swath %0d but has no tuser", swath_live_start[s], s));
      end
    end

    // Golden swath boundaries
    begin
      int found;
      found = 0;
      for (int i = 0; i < gold_count; i++) begin
        if (gold_beats[i][67] && (i == 0 || !gold_beats[i - 1][67])) begin
          if (found < MAX_SWATHS) begin
            swath_gold_start[found] = i;
          end
          found++;
        end
      end
      if (found != swath_count) begin
        report_error($sformatf("golden stream holds %0d swaths, configuration %0d", found, swath_count));
        finish_run();
      end
      swath_gold_start[swath_count] = gold_count;
    end

    // A swath's first live beat needs golden rows 0 to 2 whole
    for (int s = 0; s < swath_count; s++) begin
      swath_gold_ready[s] = gold_row_first(s, 3);
    end

    // Swath ends in the records, and the live beats that give a record
    expected_ends = 0;
    expected_empty_ends = 0;
    begin
      int swath;
      swath = 0;
      for (int i = 0; i < record_count; i++) begin
        int position;
        position = int'(records[i][48:40]) - swath_first_beat[swath];
        if (swath < swath_count && position >= 0 && position < swath_row_beats[swath] &&
            int'(records[i][63:49]) < swath_height[swath]) begin
          beat_record[swath_live_start[swath] + int'(records[i][63:49]) * swath_row_beats[swath] + position] = 1'b1;
        end
        if (records[i][64]) begin
          swath++;
        end
      end
    end
    for (int i = 0; i < record_count; i++) begin
      if (records[i][64]) begin
        expected_ends++;
        if (records[i][39:36] == 4'b0000) begin
          expected_empty_ends++;
        end
      end
    end

    $display("case %s: %0d swaths, %0d golden beats, %0d live beats, %0d records",
             case_name, swath_count, gold_count, live_count, record_count);
  endtask

  // Each stripe of a swath goes out lag[s] beats later than the interface order puts it. Beats
  // of one stripe keep their order, and ties go to the lower stripe. The looser order only costs
  // rate, but a lag near a whole stripe row stalls the stream, because lanes 0 and 1 may run at
  // most one row ahead while their full FIFOs hold gold_tready low. The ring run holds stripe 3
  // furthest back and the BIST run stripe 2, so that each lane of half B is stopped by a full write
  // queue while both of its pixel stages hold data.
  task automatic lag_stripes(input int swath, input int lag [4]);
    int waiting [4][$];
    int pick;
    for (int i = swath_gold_start[swath]; i < swath_gold_start[swath + 1]; i++) begin
      waiting[int'(gold_beats[i][65:64])].push_back(i);
    end
    for (int next = swath_gold_start[swath]; next < swath_gold_start[swath + 1]; next++) begin
      pick = -1;
      for (int s = 0; s < 4; s++) begin
        if (waiting[s].size() > 0 && (pick < 0 || waiting[s][0] + lag[s] < waiting[pick][0] + lag[pick])) begin
          pick = s;
        end
      end
      gold_order[next] = waiting[pick].pop_front();
    end
  endtask

  // ==========================================================================
  // Golden and live sources
  // ==========================================================================

  // Golden source
  always @(negedge clk) begin
    if (!(gold_tvalid && !gold_fired)) begin
      gold_tvalid = 1'b0;

      // Beat left out of a short packet
      if (gold_index == gold_skip) begin
        gold_index = gold_index + 1;
      end

      if (gold_gap > 0) begin
        gold_gap = gold_gap - 1;
      end else if (random_gaps && $urandom_range(3) == 0) begin
        gold_gap = $urandom_range(7);
      end else if (gold_run && gold_index < gold_limit && gold_index < gold_count) begin
        {gold_tuser, gold_tlast, gold_tdest, gold_tdata} = gold_beats[gold_order[gold_index]];
        if (gold_index == gold_cut) begin
          gold_tlast = 1'b1;
        end
        gold_tvalid = 1'b1;
      end
    end
  end

  // Live source
  always @(negedge clk) begin
    if (!(live_tvalid && !live_fired)) begin
      live_tvalid = 1'b0;
      if (live_gap > 0) begin
        live_gap = live_gap - 1;
      end else if (random_gaps && $urandom_range(3) == 0) begin
        live_gap = $urandom_range(7);
      end else if (live_run && live_index < live_limit && live_index < live_count) begin
        {live_tuser, live_tlast, live_tdata} = live_beats[live_index];
        if (live_flip.exists(live_index)) begin
          {live_tuser, live_tlast} = {live_tuser, live_tlast} ^ live_flip[live_index];
        end
        live_tvalid = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Record sink
  // ==========================================================================

  always @(negedge clk) begin
    if (ready_gap > 0) begin
      ready_gap = ready_gap - 1;
      defect_tready = 1'b0;
    end else if (random_ready && $urandom_range(15) == 0) begin
      ready_gap = $urandom_range(39);
      defect_tready = 1'b0;
    end else begin
      defect_tready = 1'b1;
    end
  end

  // Latency counts the edges from the accepting edge to the edge that raises defect_tvalid.
  // It must equal the first record's whenever the previous record has left by the edge that
  // raises this one, because the output queue is then empty.
  task automatic check_latency();
    logic [64:0] expected;
    int row;
    int position;
    int index;
    int latency;
    int swath;

    expected = records[record_index];
    swath = record_swath;
    row = int'(expected[63:49]);
    position = int'(expected[48:40]) - swath_first_beat[swath];
    if (swath >= swath_count || row >= swath_height[swath] || position < 0 || position >= swath_row_beats[swath]) begin
      report_error($sformatf("expected record %0d lies outside swath %0d", record_index, swath));
      return;
    end
    index = swath_live_start[swath] + row * swath_row_beats[swath] + position;
    if (index >= live_index) begin
      report_error($sformatf("record %0d (row %0d beat %0d) appeared before its live beat was accepted",
                             record_index, row, expected[48:40]));
      return;
    end

    latency = int'(cycle - accept_cycle[index]) - 1;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency_fixed < 0) begin
      latency_fixed = latency;
      if (latency > LATENCY_LIMIT) begin
        report_error($sformatf("latency %0d cycles exceeds %0d", latency, LATENCY_LIMIT));
      end
    end else if (latency < latency_fixed) begin
      report_error($sformatf("record %0d came after %0d cycles, earlier than the fixed %0d",
                             record_index, latency, latency_fixed));
    end else if (last_transfer <= accept_cycle[index] + longint'(latency_fixed) && latency != latency_fixed) begin
      report_error($sformatf("record %0d came after %0d cycles with the queue empty, not the fixed %0d",
                             record_index, latency, latency_fixed));
    end
  endtask

  // defect_tlast marks the record of a swath's last beat and no other, and that record is
  // sent even when its mask is empty
  task automatic check_swath_end(input logic [64:0] seen);
    int swath;
    bit swath_end;

    swath = record_swath;
    swath_end = int'(seen[63:49]) == swath_height[swath] - 1 &&
                int'(seen[48:40]) == swath_first_beat[swath] + swath_row_beats[swath] - 1;
    if (seen[64] != swath_end) begin
      report_error($sformatf("defect_tlast %b on the record of row %0d beat %0d in swath %0d",
                             seen[64], seen[63:49], seen[48:40], swath));
    end
    if (seen[39:36] == 4'b0000 && !swath_end) begin
      report_error($sformatf("record of row %0d beat %0d has an empty mask but does not end swath %0d",
                             seen[63:49], seen[48:40], swath));
    end

    if (seen[64]) begin
      swath_end_row[swath] = int'(seen[63:49]);
      ends_seen++;
      if (seen[39:36] == 4'b0000) begin
        empty_ends++;
      end
    end
  endtask

  task automatic check_record();
    logic [64:0] seen;
    seen = {defect_tlast, defect_tdata};

    if (record_held) begin
      if (!defect_tvalid) begin
        report_error("defect_tvalid fell before the record was taken");
      end else if (seen != held_record) begin
        report_error($sformatf("record changed while stalled: %h became %h", held_record, seen));
      end
    end

    if (defect_tvalid) begin
      if (record_index >= record_count) begin
        report_error($sformatf("record %h beyond the %0d expected", seen, record_count));
      end else begin
        if (!record_waiting) begin
          record_waiting = 1'b1;
          check_swath_end(seen);
          if (seen !== records[record_index]) begin
            report_error($sformatf("record %0d is %h (row %0d beat %0d), expected %h (row %0d beat %0d)",
                                   record_index, seen, seen[63:49], seen[48:40], records[record_index],
                                   records[record_index][63:49], records[record_index][48:40]));
          end else begin
            check_latency();
          end
        end
        if (defect_tready) begin
          if (records[record_index][64]) begin
            record_swath = record_swath + 1;
          end
          record_index = record_index + 1;
          record_waiting = 1'b0;
          last_transfer = cycle;
          last_progress = cycle;
        end
      end
    end

    record_held = defect_tvalid && !defect_tready;
    held_record = seen;
  endtask

  // After a golden framing error the golden pixels are undefined, so each record is checked
  // against its own beat: its place in the swath and in order, defect_tlast, every difference
  // against the live pixel and a golden value of 0 to 255, every mask bit against its
  // difference and the stripe's threshold, and the latency with the queue empty
  task automatic check_framing_record();
    logic [64:0] seen;
    int swath;
    int row;
    int position;
    int index;
    int latency;
    int difference;
    int golden;
    logic [7:0] threshold;
    logic [3:0] mask;

    seen = {defect_tlast, defect_tdata};
    if (record_held) begin
      if (!defect_tvalid) begin
        report_error("defect_tvalid fell before the record was taken after a golden framing error");
      end else if (seen != held_record) begin
        report_error($sformatf("record changed while stalled after a golden framing error: %h became %h", held_record, seen));
      end
    end

    if (defect_tvalid && !record_waiting) begin
      record_waiting = 1'b1;
      swath = record_swath;
      row = int'(seen[63:49]);
      position = int'(seen[48:40]) - swath_first_beat[swath];
      if (swath >= swath_count || row >= swath_height[swath] || position < 0 || position >= swath_row_beats[swath]) begin
        report_error($sformatf("record %h after a golden framing error lies outside swath %0d", seen, swath));
      end else begin
        index = swath_live_start[swath] + row * swath_row_beats[swath] + position;
        check_swath_end(seen);
        if (index <= framing_record || index >= live_index) begin
          report_error($sformatf("record of row %0d beat %0d after a golden framing error is out of beat order or ahead of its beat",
                                 row, seen[48:40]));
        end else begin
          threshold = swath_config[swath][8 * (int'(seen[48:40]) / 128) +: 8];
          for (int i = 0; i < 4; i++) begin
            difference = int'($signed(seen[9 * i +: 9]));
            golden = int'(live_beats[index][8 * i +: 8]) - difference;
            mask[i] = ((difference < 0) ? -difference : difference) > int'(threshold);
            if (golden < 0 || golden > 255) begin
              report_error($sformatf("difference %0d of pixel %0d at row %0d beat %0d leaves golden value %0d for live value %0d",
                                     difference, i, row, seen[48:40], golden, live_beats[index][8 * i +: 8]));
            end
          end
          if (mask !== seen[39:36]) begin
            report_error($sformatf("mask %b of row %0d beat %0d after a golden framing error, expected %b from its differences and threshold %0d",
                                   seen[39:36], row, seen[48:40], mask, threshold));
          end

          latency = int'(cycle - accept_cycle[index]) - 1;
          if (latency_fixed < 0) begin
            latency_fixed = latency;
          end
          if (latency < latency_fixed ||
              (last_transfer <= accept_cycle[index] + longint'(latency_fixed) && latency != latency_fixed)) begin
            report_error($sformatf("record of row %0d beat %0d after a golden framing error came after %0d cycles, not the fixed %0d",
                                   row, seen[48:40], latency, latency_fixed));
          end
          framing_record = index;
          framing_count = framing_count + 1;
        end
      end
    end

    if (defect_tvalid && defect_tready) begin
      if (seen[64]) begin
        record_swath = record_swath + 1;
      end
      record_waiting = 1'b0;
      last_transfer = cycle;
      last_progress = cycle;
    end

    record_held = defect_tvalid && !defect_tready;
    held_record = seen;
  endtask

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // Golden beats taken before this edge, against the whole of rows 0 to 2
  task automatic check_swath_start();
    int taken;
    taken = gold_index - int'(gold_fired);
    for (int s = 0; s < swath_count; s++) begin
      if (live_index == swath_live_start[s] && taken < swath_gold_ready[s]) begin
        report_error($sformatf("first live beat of swath %0d taken after %0d golden beats, before rows 0 to 2 (%0d)",
                               s, taken - swath_gold_start[s], swath_gold_ready[s] - swath_gold_start[s]));
      end
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;

    // Reset and release
    if (!rst_n) begin
      release_edges = 0;
      if (reset_edges < 1000) begin
        reset_edges = reset_edges + 1;
      end
      if (reset_edges >= 4) begin
        checks_on = 1'b1;
      end
    end

    if (checks_on && (!rst_n || release_edges < RELEASE_EDGES)) begin
      if (gold_tready || live_tready || defect_tvalid) begin
        report_error($sformatf("core port active in reset: gold_tready %b live_tready %b defect_tvalid %b",
                               gold_tready, live_tready, defect_tvalid));
      end
    end

    // Handshakes
    gold_fired = gold_tvalid && gold_tready;
    if (gold_fired) begin
      gold_index = gold_index + 1;
      stripe_taken[gold_tdest] = stripe_taken[gold_tdest] + 1;
      stripe_packets[gold_tdest] = stripe_packets[gold_tdest] + int'(gold_tlast);
      last_progress = cycle;
    end

    live_fired = live_tvalid && live_tready;
    if (live_tvalid && !live_tready && live_index >= steady_begin && live_index < steady_end) begin
      live_waits = live_waits + 1;
    end
    if (stripes_lagged && live_tvalid && !live_tready && live_index >= lagged_from) begin
      int half;
      half = ((live_index - lagged_from) % swath_row_beats[swath_count - 1] + swath_first_beat[swath_count - 1]) / 256;
      lagged_waits[half] = lagged_waits[half] + 1;
    end

    // Output queue model. A record enters the queue RECORD_EDGES edges after its beat and leaves
    // at its handshake. live_tready rises one edge after the decision, so a beat taken at this
    // edge was cleared against the queue two edges ago plus the record that was then arriving.
    if (!rst_n) begin
      record_due = '{default: 1'b0};
      queue_after = '{default: 0};
      queue_held = 0;
    end else begin
      queue_held = queue_held + int'(record_due[int'((cycle - RECORD_EDGES) & 15)])
                 - int'(defect_tvalid && defect_tready);
      if (live_fired) begin
        int counted;
        counted = queue_after[int'((cycle - 2) & 3)] + int'(record_due[int'((cycle - RECORD_EDGES - 1) & 15)]);
        if (counted > CREDIT_LIMIT && records_checked) begin
          report_error($sformatf("live beat taken with %0d records counted in the output queue, more than %0d",
                                 counted, CREDIT_LIMIT));
        end
        if (counted == CREDIT_LIMIT) begin
          queue_full = queue_full + 1;
        end
      end
      record_due[int'(cycle & 15)] = live_fired && beat_record[live_index];
      queue_after[int'(cycle & 3)] = queue_held;
      queue_peak = (queue_held > queue_peak) ? queue_held : queue_peak;
    end

    if (live_fired) begin
      check_swath_start();
      accept_cycle[live_index] = cycle;
      live_index = live_index + 1;
      last_progress = cycle;
    end

    // Test and idle windows
    if (bist_window && (gold_tready || live_tready)) begin
      report_error("a functional port is ready while the memory test runs");
    end
    if (idle_window && live_tready) begin
      report_error("live_tready high with no swath");
    end
    if (idle_window && !gold_tready) begin
      report_error("gold_tready low with the core idle");
    end

    // Records, except where the specification leaves them undefined
    if (checks_on && rst_n && release_edges >= RELEASE_EDGES && records_checked) begin
      check_record();
    end
    if (checks_on && rst_n && release_edges >= RELEASE_EDGES && framing_records) begin
      check_framing_record();
    end

    if (rst_n && release_edges < 1000) begin
      release_edges = release_edges + 1;
    end

    // Watchdogs
    if (traffic_on && cycle - last_progress > longint'(STALL_LIMIT)) begin
      report_error($sformatf("no transfer for %0d cycles: golden %0d/%0d, live %0d/%0d, records %0d/%0d",
                             STALL_LIMIT, gold_index, gold_count, live_index, live_count, record_index, record_count));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      report_error($sformatf("run exceeded %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  // Ring tasks start and end on a falling edge of ring_clk. Users are served in ticket order, so
  // a process that polls the status cannot starve another one.
  task automatic ring_acquire();
    int ticket;
    ticket = ring_ticket;
    ring_ticket = ring_ticket + 1;
    do begin
      @(negedge ring_clk);
    end while (ring_serving != ticket);
  endtask

  task automatic ring_release();
    ring_serving = ring_serving + 1;
  endtask

  task automatic ring_shift_in(input logic [51:0] value);
    for (int i = 0; i < 52; i++) begin
      ring_shift = 1'b1;
      ring_sdi = value[i];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_sdi = 1'b0;
  endtask

  task automatic ring_shift_out(output logic [51:0] value);
    for (int i = 0; i < 52; i++) begin
      value[i] = ring_sdo;
      ring_shift = 1'b1;
      ring_sdi = 1'b0;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
  endtask

  // Status out and the next word in, in one pass
  task automatic ring_exchange(input logic [51:0] value, output logic [51:0] status);
    for (int i = 0; i < 52; i++) begin
      status[i] = ring_sdo;
      ring_shift = 1'b1;
      ring_sdi = value[i];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_sdi = 1'b0;
  endtask

  task automatic ring_pulse_update();
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // Every ring command stays low for 8 cycles after an update or a capture
  task automatic ring_settle();
    repeat (8) @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [51:0] value);
    ring_acquire();
    ring_shift_in(value);
    ring_pulse_update();
    ring_settle();
    ring_release();
  endtask

  task automatic ring_read(output logic [51:0] status);
    ring_acquire();
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_settle();
    ring_shift_out(status);
    ring_release();
  endtask

  task automatic wait_staged();
    logic [51:0] status;
    int polls;
    polls = 0;
    ring_read(status);
    while (!status[37]) begin
      polls++;
      if (polls > 20) begin
        report_error("configuration never reported as staged");
        return;
      end
      ring_read(status);
    end
  endtask

  task automatic wait_taken();
    logic [51:0] status;
    int polls;
    polls = 0;
    ring_read(status);
    while (status[37]) begin
      polls++;
      if (polls > POLL_LIMIT) begin
        report_error("staged configuration never taken by a swath");
        return;
      end
      ring_read(status);
    end
  endtask

  task automatic configure(input int swath);
    logic [51:0] value;
    value = swath_config[swath];
    value[51] = value[51] | clear_next;
    clear_next = 1'b0;
    ring_write(value);
    wait_staged();
  endtask

  // The swath is staged with a wrong word first. The right word goes in while the status
  // leaves, and its update replaces the one that waits. A ring reset then falls in the wait
  // for the swath start and must leave the staged word alone.
  task automatic restage(input int swath);
    logic [51:0] wrong;
    logic [51:0] status;

    // Other thresholds, span and height
    wrong = swath_config[swath];
    wrong[31:0] = ~wrong[31:0];
    wrong[35:32] = (wrong[35:32] == 4'b0110) ? 4'b1111 : 4'b0110;
    wrong[50:36] = wrong[50:36] + 15'd8;

    // Wrong word, then the right one
    ring_acquire();
    ring_shift_in(wrong);
    ring_pulse_update();
    ring_settle();
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_settle();
    ring_exchange(swath_config[swath], status);
    ring_pulse_update();
    ring_settle();
    if (!status[37]) begin
      report_error($sformatf("first of two updates for swath %0d not staged", swath));
    end

    // Ring reset, then a capture in the first cycle
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("ring reset at cycle %0d with swath %0d staged twice", cycle, swath);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_settle();
    ring_shift_out(status);
    ring_release();
    if (!status[37]) begin
      report_error($sformatf("configuration of swath %0d no longer staged after the ring reset", swath));
    end
    if (masks_valid && status[36]) begin
      report_error("configuration error flag set after the ring reset");
    end
  endtask

  // Each swath is staged while the one before it is in traffic. Swath 1 is staged as soon as
  // swath 0 has taken its configuration, and later swaths only once the golden source has sent
  // the whole swath before, which is the latest time the golden stream allows. With
  // configs_early set, every swath is staged as soon as the one before has taken its own.
  task automatic feed_configs(input int first_swath);
    for (int s = first_swath; s < swath_count; s++) begin
      phase = $sformatf("configuring swath %0d", s);
      wait_taken();
      if (s >= 2 && !configs_early) begin
        wait (gold_index >= swath_gold_start[s]);
      end
      if (s == restage_swath) begin
        restage(s);
      end else if (s == paused_swath) begin
        configure_after_end(s);
      end else begin
        configure(s);
      end
      configured = s;
      gold_limit = swath_gold_start[s + 1];
    end
    phase = "traffic";
  endtask

  task automatic check_status(input logic [51:0] status, input int swath, input bit check_pending);
    if (status[9:0] !== swath_offset[swath]) begin
      report_error($sformatf("status offset %s after swath %0d, expected %s",
                             offset_text(status[9:0]), swath, offset_text(swath_offset[swath])));
    end
    if (status[33:10] !== swath_best[swath]) begin
      report_error($sformatf("status best sum %0d after swath %0d, expected %0d", status[33:10], swath, swath_best[swath]));
    end
    if (status[35:34] != 2'b00) begin
      report_error($sformatf("framing error flags %b set", status[35:34]));
    end
    if (masks_valid && status[36]) begin
      report_error("configuration error flag set with valid lane masks");
    end
    if (check_pending && status[37]) begin
      report_error("a configuration is reported staged after the last swath took it");
    end
    if (status[51:38] != 0) begin
      report_error($sformatf("unused status bits %h are not zero", status[51:38]));
    end
  endtask

  // ==========================================================================
  // Test access port
  // ==========================================================================

  // TAP sequences start and end on a falling edge of tap_tck
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    @(negedge tap_tck);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic bit_out;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    if (captured !== IR_CAPTURE) begin
      report_error($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

  task automatic tap_data(input int length, input logic [31:0] value, output logic [31:0] result);
    logic bit_out;
    result = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], result[i]);
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // Instruction scan that rests in Pause-IR after bit 1
  task automatic tap_instruction_paused(input logic [3:0] code);
    logic bit_out;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, code[i], captured[i]);
      if (i == 1) begin
        repeat (3) tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
      end
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    if (captured !== IR_CAPTURE) begin
      report_error($sformatf("instruction register captured %b through Pause-IR, expected %b", captured, IR_CAPTURE));
    end
  endtask

  // Data scan that rests in Pause-DR after bit pause_at and then shifts on
  task automatic tap_data_paused(input int length, input int pause_at, input logic [31:0] value,
                                 output logic [31:0] result);
    logic bit_out;
    result = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == pause_at || i == length - 1, value[i], result[i]);
      if (i == pause_at) begin
        repeat (3) tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
      end
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // Called on the falling edge that releases tap_trst_n, so the first step is the first cycle
  task automatic tap_read_idcode_after_reset();
    logic bit_out;
    logic [31:0] code;
    tap_step(1'b0, 1'b0, bit_out);
    tap_data(32, 32'h0, code);
    if (code !== IDCODE) begin
      report_error($sformatf("IDCODE read %h after TAP reset, expected %h", code, IDCODE));
    end
  endtask

  // ==========================================================================
  // Power-on
  // ==========================================================================

  // With deferred set, the core stays in reset while the ring sends a wrong word and then the
  // real one. The first request waits for the core, so the second update meets a busy handshake
  // and must load the data register once the first transfer has finished. The wrong word has an
  // invalid lane mask, and the CONFIG error that it leaves shows that the core staged it whole
  // before the real word. The next configuration word clears the error.
  logic [2:0] power_on_done;

  task automatic power_on(input bit deferred);
    logic [51:0] wrong;

    // Resets rise first, so every reset pin and the synchronized core reset see a falling edge
    #100.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    #300.0;

    wrong = swath_config[0];
    wrong[7:0] = 8'd0;
    wrong[35:32] = 4'b0101;
    wrong[50:36] = 15'd8;

    // Three branches joined by flags: a plain join does not build with line coverage
    power_on_done = 3'b000;
    fork
      begin
        if (!deferred) begin
          @(negedge clk);
          rst_n = 1'b1;
        end
        power_on_done[0] = 1'b1;
      end
      begin
        ring_acquire();
        ring_rst_n = 1'b1;
        if (deferred) begin
          ring_shift_in(wrong);
          ring_pulse_update();
          ring_settle();
        end
        ring_shift_in(swath_config[0]);
        ring_pulse_update();
        if (deferred) begin
          ring_settle();
          @(negedge clk);
          rst_n = 1'b1;
          repeat (24) @(negedge ring_clk);
        end
        ring_settle();
        ring_release();
        power_on_done[1] = 1'b1;
      end
      begin
        @(negedge tap_tck);
        tap_trst_n = 1'b1;
        tap_read_idcode_after_reset();
        power_on_done[2] = 1'b1;
      end
    join_none
    wait (power_on_done == 3'b111);

    wait_staged();
    if (deferred) begin
      logic [51:0] status;
      ring_read(status);
      if (!status[36]) begin
        report_error("no CONFIG error from the first of two deferred updates, so the core never staged it");
      end
      clear_next = 1'b1;
    end
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic start_traffic(input bit feed);
    gold_limit = swath_gold_start[1];
    live_limit = live_count;
    last_progress = cycle;
    traffic_on = 1'b1;
    gold_run = 1'b1;
    live_run = 1'b1;
    phase = "traffic";
    if (feed) begin
      fork
        feed_configs(1);
      join_none
    end
  endtask

  task automatic wait_records();
    wait (record_index >= record_count && live_index >= live_count && gold_index >= gold_count);
    phase = "after the last record";
    repeat (100) @(posedge clk);
    traffic_on = 1'b0;
  endtask

  task automatic final_status();
    logic [51:0] status;
    ring_read(status);
    check_status(status, swath_count - 1, 1'b1);
  endtask

  // Steady-state row rate
  task automatic check_row_rate(input bit report_figure, input bit full_width);
    int first;
    int last;
    int rows;
    longint span;
    int row_cycles;

    rows = swath_height[0] - 2 * STEADY_ROW;
    first = swath_live_start[0] + STEADY_ROW * swath_row_beats[0];
    last = first + rows * swath_row_beats[0];
    span = accept_cycle[last] - accept_cycle[first];
    row_cycles = int'((span + longint'(rows) - 1) / longint'(rows));
    if (report_figure) begin
      $display("FIGURE row_cycles %0d", row_cycles);
    end else begin
      $display("row rate %0d cycles a row over rows %0d to %0d", row_cycles, STEADY_ROW, swath_height[0] - STEADY_ROW);
    end
    if (full_width && row_cycles > ROW_LIMIT) begin
      report_error($sformatf("rows take %0d cycles, more than %0d", row_cycles, ROW_LIMIT));
    end
    if (full_width && live_waits != 0) begin
      report_error($sformatf("live beats waited %0d cycles in steady state", live_waits));
    end
  endtask

  // Packets of a stripe in a swath whose last code crosses into the packet's last beat and which
  // follow a packet of an odd number of beats. An odd packet moves the next row to the other half
  // of the lane's bit buffer, so with such packets in turn the crossing codes start in either
  // half. Codes are parsed by their lengths and the parameter rule of the stream.
  function automatic int crossing_rows(input int swath, input int stripe);
    bit bits [$];
    int beats;
    int last_beats;
    int position;
    int quotient;
    int k;
    int start;
    int count;

    count = 0;
    beats = 0;
    last_beats = 0;
    for (int i = swath_gold_start[swath]; i < swath_gold_start[swath + 1]; i++) begin
      if (int'(gold_beats[i][65:64]) == stripe) begin
        for (int b = 0; b < 64; b++) begin
          bits.push_back(gold_beats[i][b]);
        end
        beats++;
        if (gold_beats[i][66]) begin
          position = 0;
          start = 0;
          k = 2;
          for (int p = 0; p < 512; p++) begin
            start = position;
            quotient = 0;
            while (quotient < 8 && position + quotient < bits.size() && bits[position + quotient]) begin
              quotient++;
            end
            position = position + quotient + ((quotient == 8) ? 8 : 1 + k);
            if (quotient == 0 && k > 0) begin
              k--;
            end else if (quotient >= 2 && k < 7) begin
              k++;
            end
          end
          if (start / 64 == beats - 2 && (position - 1) / 64 == beats - 1 && last_beats % 2 == 1) begin
            count++;
          end
          last_beats = beats;
          beats = 0;
          bits.delete();
        end
      end
    end
    return count;
  endfunction

  // A swath narrower than full width at the worst code takes its rate from the lanes. Each lane
  // decodes one pixel in every cycle across its row ends, so the rows must still keep 512 cycles.
  task automatic check_lane_rate(input int swath);
    int first;
    int rows;
    longint span;
    int row_cycles;
    int crossing;

    if (swath >= swath_count || swath_row_beats[swath] == 512 || swath_height[swath] <= 2 * STEADY_ROW) begin
      report_error($sformatf("case %s has no swath %0d narrower than full width with steady rows", case_name, swath));
      return;
    end
    crossing = crossing_rows(swath, swath_first_beat[swath] / 128 + swath_row_beats[swath] / 128 - 1);
    if (crossing < 2) begin
      report_error($sformatf("case %s has %0d rows in swath %0d whose last code crosses into the last beat after a row of odd length",
                             case_name, crossing, swath));
    end
    rows = swath_height[swath] - 2 * STEADY_ROW;
    first = swath_live_start[swath] + STEADY_ROW * swath_row_beats[swath];
    span = accept_cycle[first + rows * swath_row_beats[swath]] - accept_cycle[first];
    row_cycles = int'((span + longint'(rows) - 1) / longint'(rows));
    $display("row rate %0d cycles a row over rows %0d to %0d of swath %0d, %0d beats a row, %0d crossing last codes",
             row_cycles, STEADY_ROW, swath_height[swath] - STEADY_ROW, swath, swath_row_beats[swath], crossing);
    if (row_cycles > ROW_LIMIT) begin
      report_error($sformatf("rows of swath %0d, %0d beats wide, take %0d cycles, more than the %0d of lanes that lose no cycle at a row end",
                             swath, swath_row_beats[swath], row_cycles, ROW_LIMIT));
    end
  endtask

  task automatic report_latency(input bit report_figure);
    if (report_figure) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end else begin
      $display("latency %0d cycles with the queue empty, %0d at most", latency_fixed, latency_max);
    end
  endtask

  // Sources and sink back to the first beat of the case, at a core reset
  task automatic rewind_traffic();
    gold_run = 1'b0;
    gold_tvalid = 1'b0;
    live_tvalid = 1'b0;
    gold_fired = 1'b0;
    live_fired = 1'b0;
    gold_index = 0;
    live_index = 0;
    gold_limit = swath_gold_start[1];
    gold_cut = -1;
    gold_skip = -1;
    framing_records = 1'b0;
    framing_record = -1;
    record_index = 0;
    record_swath = 0;
    record_waiting = 1'b0;
    record_held = 1'b0;
    records_checked = 1'b1;
    ends_seen = 0;
    empty_ends = 0;
  endtask

  // Framing flags {LIVE_FRAMING, GOLD_FRAMING} and CONFIG low
  task automatic expect_errors(input logic [51:0] status, input logic [1:0] framing, input string when);
    if (status[35:34] !== framing) begin
      report_error($sformatf("LIVE_FRAMING %b and GOLD_FRAMING %b %s, expected %b and %b",
                             status[35], status[34], when, framing[1], framing[0]));
    end
    if (status[36] !== 1'b0) begin
      report_error($sformatf("CONFIG set %s", when));
    end
  endtask

  // ==========================================================================
  // Single-domain resets
  // ==========================================================================

  // The live source offers the swath's first beat from the first cycle after release, and it must
  // wait. The golden source restarts only once the new configuration is staged, because a swath
  // opened before staging keeps the reset configuration.
  task automatic reset_core_mid_traffic();
    bit ready_seen;

    @(negedge clk);
    #(period_ns * 0.3);
    phase = "core reset";
    rst_n = 1'b0;
    rewind_traffic();
    $display("core reset at cycle %0d", cycle);

    // Update held by the core reset
    ring_write(swath_config[0]);
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    phase = "after core reset";
    last_progress = cycle;

    ready_seen = 1'b0;
    repeat (READY_EDGES) begin
      @(posedge clk);
      ready_seen = ready_seen || gold_tready;
    end
    if (!ready_seen) begin
      report_error($sformatf("gold_tready still low %0d cycles after the core reset", READY_EDGES));
    end
    if (live_index != 0) begin
      report_error("live beat taken before any golden row after the core reset");
    end

    wait_staged();
    begin
      logic [51:0] status;
      ring_read(status);
      expect_errors(status, 2'b00, "after the core reset");
      if (status[33:0] != 0 || status[51:38] != 0) begin
        report_error($sformatf("status %h after the core reset, expected only STAGED", status));
      end
    end
    reset_core_in_capture();
    gold_run = 1'b1;
    last_progress = cycle;
    phase = "traffic";
  endtask

  // The ring's acknowledge synchronizer has taken the acknowledge of a status capture when the
  // core reset falls, and the reset ends before the ring loads the word. The ring must read the
  // word held before the reset or the reset word, never a mixture. A lane mask of 0000 is
  // staged before each capture, so STAGED and CONFIG are set until the reset clears them.
  task automatic reset_core_in_capture();
    logic [51:0] word;
    logic [51:0] held;
    logic [51:0] status;
    realtime     capture_edge;
    string       outcome;

    word = swath_config[0];
    word[35:32] = 4'b0000;
    for (int p = 0; p < STATUS_RESETS; p++) begin
      phase = "core reset in a status capture";

      // Word held before the reset
      ring_write(word);
      ring_read(held);
      if (held !== STAGED_CONFIG) begin
        report_error($sformatf("status %h with lane mask 0000 staged, expected %h", held, STAGED_CONFIG));
      end

      // Capture, with the reset placed from its sampling edge
      ring_acquire();
      ring_capture = 1'b1;
      @(posedge ring_clk);
      capture_edge = $realtime;
      fork
        begin
          #(STATUS_RESET_AT[p]);
          rst_n = 1'b0;
          #(STATUS_RESET_NS);
          rst_n = 1'b1;
        end
      join_none
      @(negedge ring_clk);
      ring_capture = 1'b0;
      ring_settle();
      ring_shift_out(status);
      ring_release();
      outcome = "a mixture";
      if (status === held) begin
        outcome = "the held word";
      end else if (status === 52'd0) begin
        outcome = "the reset word";
      end
      $display("core reset %0.1f to %0.1f ns after the status capture edge at %0t: status %h, %s",
               STATUS_RESET_AT[p], STATUS_RESET_AT[p] + STATUS_RESET_NS, capture_edge, status, outcome);
      if (status !== held && status !== 52'd0) begin
        report_error($sformatf("status %h after a core reset in its capture, neither the held word %h nor the reset word",
                               status, held));
      end
      last_progress = cycle;
    end

    // The last reset cleared STAGED and CONFIG
    ring_write(swath_config[0]);
    ring_read(status);
    if (status !== STAGED_WORD) begin
      report_error($sformatf("status %h after the core resets in a capture and a new update, expected %h", status, STAGED_WORD));
    end
    last_progress = cycle;
  endtask

  task automatic reset_ring_mid_traffic();
    logic [51:0] readback;
    logic [51:0] status;

    phase = "ring reset";
    wait_taken();
    wait (live_index >= swath_live_start[0] + 2 * swath_row_beats[0]);

    // Update cut by a ring reset
    ring_acquire();
    ring_shift_in(swath_config[1]);
    ring_pulse_update();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    $display("ring reset at cycle %0d", cycle);
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // First-cycle shift and readback
    ring_shift_in(RING_PATTERN);
    ring_shift_out(readback);
    ring_release();
    if (readback !== RING_PATTERN) begin
      report_error($sformatf("ring shifted %h after its reset, expected %h", readback, RING_PATTERN));
    end

    // Transfer completed or dropped
    ring_read(status);
    if (!status[37]) begin
      $display("configuration transfer dropped by the ring reset, repeated");
      configure(1);
    end
    gold_limit = swath_gold_start[2];
    fork
      feed_configs(2);
    join_none
    phase = "traffic";
  endtask

  task automatic reset_tap_mid_access();
    logic bit_out;

    phase = "TAP reset";
    wait (live_index >= swath_live_start[0] + 3 * swath_row_beats[0]);
    @(negedge tap_tck);
    tap_instruction(IR_MBIST_STATUS);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    repeat (7) tap_step(1'b0, 1'b1, bit_out);

    tap_trst_n = 1'b0;
    $display("TAP reset at cycle %0d", cycle);
    repeat (3) @(negedge tap_tck);
    tap_trst_n = 1'b1;
    tap_read_idcode_after_reset();

    // BYPASS and then IDCODE through Pause-IR, and IDCODE read with a rest in Pause-DR
    begin
      logic [31:0] code;
      tap_instruction_paused(IR_BYPASS);
      tap_data(8, 32'hC5, code);
      if (code[7:0] !== 8'h8A) begin
        report_error($sformatf("bypass returned %h for %h, expected %h", code[7:0], 8'hC5, 8'h8A));
      end
      tap_instruction_paused(IR_IDCODE);
      tap_data_paused(32, 15, 32'h0, code);
      if (code !== IDCODE) begin
        report_error($sformatf("IDCODE read %h through Pause-DR, expected %h", code, IDCODE));
      end
    end
    phase = "traffic";
  endtask

  // ==========================================================================
  // Golden framing error
  // ==========================================================================

  // The next golden packet of the swath gets gold_tlast one beat early, so it ends before 512
  // pixels. Its last beat then follows as a packet of its own, or with drop set it is left out,
  // so that the lane takes the missing pixels from the next packet and discards the rest of it.
  // The golden stream must keep moving, and the golden image is undefined from there until a
  // core reset, so the records are checked against their own beats only.
  task automatic short_packet(input bit drop, output int stripe);
    int cut;
    int next;
    int taken;
    int beats;
    int waited;
    int remaining;
    logic [51:0] status;

    cut = -1;
    for (int p = gold_index + 4; p + 1 < gold_limit && cut < 0; p++) begin
      if (!gold_beats[gold_order[p]][66]) begin
        next = p + 1;
        while (next < gold_limit && gold_beats[gold_order[next]][65:64] != gold_beats[gold_order[p]][65:64]) begin
          next++;
        end
        if (next < gold_limit && gold_beats[gold_order[next]][66]) begin
          cut = p;
        end
      end
    end
    if (cut < 0) begin
      report_error("no golden packet left to cut short");
      return;
    end
    stripe = int'(gold_beats[gold_order[cut]][65:64]);

    // Beats of the stripe after the short packet, enough for a lane that holds LANE_BEATS
    remaining = 0;
    for (int p = cut + 1; p < gold_limit; p++) begin
      if (int'(gold_beats[gold_order[p]][65:64]) == stripe && !(drop && p == next)) begin
        remaining++;
      end
    end
    if (remaining < LANE_BEATS) begin
      report_error($sformatf("case %s sends %0d beats of stripe %0d after the short packet, fewer than the %0d a lane holds",
                             case_name, remaining, stripe, LANE_BEATS));
      return;
    end

    records_checked = 1'b0;
    framing_records = 1'b1;
    framing_record = -1;
    gold_cut = cut;
    if (drop) begin
      gold_skip = next;
    end
    wait (gold_index > cut);
    taken = stripe_taken[stripe];
    if (drop) begin
      $display("golden packet of stripe %0d cut short at beat %0d, cycle %0d, its last beat left out", stripe, cut, cycle);
    end else begin
      $display("golden packet of stripe %0d cut short at beat %0d, cycle %0d, its last beat sent alone", stripe, cut, cycle);
    end

    // A lane holds at most LANE_BEATS beats, so once that many more of its stripe are taken it
    // has decoded past the short packet's end
    wait (stripe_taken[stripe] >= taken + LANE_BEATS);
    ring_read(status);
    if (status[34] !== 1'b1) begin
      report_error($sformatf("GOLD_FRAMING still clear after %0d more beats of stripe %0d were taken behind the short packet",
                             LANE_BEATS, stripe));
    end

    // Missing pixels from the following beats. The lane decodes one pixel a cycle, so it has run
    // past the early end of the packet within a row of cycles, and the stream must move on.
    repeat (ROW_LIMIT + 64) @(posedge clk);
    taken = gold_index;
    beats = (gold_limit - taken < FRAMING_BEATS) ? gold_limit - taken : FRAMING_BEATS;
    waited = 0;
    while (gold_index < taken + beats && waited < FRAMING_WAIT) begin
      @(posedge clk);
      waited++;
    end
    if (gold_index < taken + beats) begin
      report_error($sformatf("golden stream took %0d beats in %0d cycles once the lane had run past the short packet",
                             gold_index - taken, FRAMING_WAIT));
    end
  endtask

  // Status bits that stay defined after a golden framing error: offsets within the clamp,
  // STAGED as the ring left it and the unused bits zero
  task automatic check_framing_status(input logic [51:0] status, input logic staged, input string when);
    if ($signed(status[4:0]) > OFFSET_LIMIT || $signed(status[4:0]) < -OFFSET_LIMIT ||
        $signed(status[9:5]) > OFFSET_LIMIT || $signed(status[9:5]) < -OFFSET_LIMIT) begin
      report_error($sformatf("status offset %s %s lies beyond plus or minus %0d", offset_text(status[9:0]), when, OFFSET_LIMIT));
    end
    if (status[37] !== staged) begin
      report_error($sformatf("STAGED %b %s, expected %b", status[37], when, staged));
    end
    if (status[51:38] != 0) begin
      report_error($sformatf("unused status bits %h are not zero %s", status[51:38], when));
    end
  endtask

  // A short packet sets GOLD_FRAMING alone. A configuration word for swath 1 with CLEAR clears
  // it, whole packets after it leave it clear, and since that lane stayed in step with the
  // packets, swath 0 ends with its last record and swath 1 takes the word. The second short
  // packet, in swath 1 and with its last beat left out, sets GOLD_FRAMING again for the core
  // reset that follows. Its lane then lacks a packet, so swath 1 ends only with the golden
  // beats of swath 2. The ring and the TAP work throughout, and the record sink stalls at
  // random so that records must hold while they wait.
  task automatic golden_framing_checks();
    logic [51:0] status;
    logic [51:0] value;
    logic [31:0] code;
    int stripe;
    int packets;
    int remaining;
    int waited;
    int held;

    phase = "golden framing error";
    random_ready = 1'b1;
    ring_read(status);
    expect_errors(status, 2'b00, "before a short golden packet");

    short_packet(1'b0, stripe);
    ring_read(status);
    expect_errors(status, 2'b01, "after a short golden packet");
    check_framing_status(status, 1'b0, "after a short golden packet");

    @(negedge tap_tck);
    tap_instruction(IR_IDCODE);
    tap_data(32, 32'h0, code);
    if (code !== IDCODE) begin
      report_error($sformatf("IDCODE read %h after a short golden packet, expected %h", code, IDCODE));
    end

    value = swath_config[1];
    value[51] = 1'b1;
    ring_write(value);
    ring_read(status);
    expect_errors(status, 2'b00, "after a CLEAR that followed a short golden packet");
    check_framing_status(status, 1'b1, "after a CLEAR that followed a short golden packet");

    // Whole packets of the stripe after the clear
    packets = stripe_packets[stripe];
    remaining = 0;
    for (int p = gold_index; p < gold_limit; p++) begin
      remaining = remaining + int'(int'(gold_beats[gold_order[p]][65:64]) == stripe && gold_beats[gold_order[p]][66]);
    end
    if (remaining < 2) begin
      report_error($sformatf("case %s sends %0d more packets of stripe %0d after the clear, fewer than 2",
                             case_name, remaining, stripe));
    end else begin
      wait (stripe_packets[stripe] >= packets + 2);
      ring_read(status);
      expect_errors(status, 2'b00, $sformatf("after two whole packets of stripe %0d that followed the CLEAR", stripe));
    end

    // End of swath 0, whose lanes took the beats sent for their rows
    gold_limit = swath_gold_start[2];
    waited = 0;
    while (record_swath < 1 && waited < swath_height[0] * 4 * ROW_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (record_swath < 1) begin
      report_error($sformatf("swath 0 of case %s gave no record with defect_tlast after a short packet whose lane stayed in step, %0d of its %0d live beats taken",
                             case_name, live_index, swath_live_start[1]));
    end else if (swath_end_row[0] != swath_height[0] - 1) begin
      report_error($sformatf("swath 0 ended on row %0d after a short golden packet, expected row %0d",
                             swath_end_row[0], swath_height[0] - 1));
    end
    ring_read(status);
    expect_errors(status, 2'b00, "after swath 0 ended");
    check_framing_status(status, 1'b0, "once swath 1 had started");

    short_packet(1'b1, stripe);
    ring_read(status);
    expect_errors(status, 2'b01, "after a second short golden packet");
    check_framing_status(status, 1'b0, "after a second short golden packet");

    // The lane discarded the rest of a packet, so swath 1 must wait for a packet of its stripe
    // from swath 2, with gold_tready high for it
    wait (gold_index >= gold_limit);
    held = 0;
    while (held < 2 * ROW_LIMIT && live_index < swath_live_start[2]) begin
      @(posedge clk);
      held = (live_tvalid && !live_tready) ? held + 1 : 0;
    end
    if (live_index >= swath_live_start[2]) begin
      report_error($sformatf("swath 1 of case %s took all its live beats although lane %0d discarded the rest of a packet and lacks one",
                             case_name, stripe));
    end else if (!gold_tready) begin
      report_error($sformatf("gold_tready low while swath 1 waits for a packet of stripe %0d that the source has not sent", stripe));
    end
    $display("swath 1 waiting at live beat %0d of %0d for a further packet of stripe %0d, cycle %0d",
             live_index - swath_live_start[1], swath_live_start[2] - swath_live_start[1], stripe, cycle);

    // The first packet of swath 2 ends it, and the live side has at most three rows left then
    configure(2);
    gold_limit = swath_gold_start[3];
    waited = 0;
    while (record_swath < 2 && waited < 8 * ROW_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (record_swath < 2) begin
      report_error($sformatf("swath 1 of case %s gave no record with defect_tlast once swath 2's golden beats were sent",
                             case_name));
    end else if (swath_end_row[1] != swath_height[1] - 1) begin
      report_error($sformatf("swath 1 ended on row %0d after its lane took a packet of swath 2, expected row %0d",
                             swath_end_row[1], swath_height[1] - 1));
    end
    random_ready = 1'b0;
    $display("%0d records checked against their own beats after the golden framing errors", framing_count);
  endtask

  // ==========================================================================
  // Golden pause
  // ==========================================================================

  // Swath 0 runs without random gaps from row 4, so the golden side has no head start left
  // when its stream pauses early in a row. The last words of that golden row then reach their
  // half while live row PAUSE_ROW - 2 reads it. The live side must yield to the full queue, and
  // no word may be lost, which the records and the best sums show.
  //
  // A lane that is not held takes a beat in at most 64 cycles, because each code has at least
  // one bit. A golden beat that waits longer while that live row runs means that a lane sat on a
  // full queue, so the live side kept its half busy.
  task automatic golden_pause();
    int pause_beat;
    int late_end;
    int waits;
    int held;
    int longest;

    pause_beat = gold_row_first(0, PAUSE_ROW) + PAUSE_BEATS;
    late_end = gold_row_first(0, PAUSE_ROW + 2);
    wait (live_index >= swath_live_start[0] + 4 * swath_row_beats[0]);
    random_gaps = 1'b0;
    wait (gold_index >= pause_beat);
    gold_gap = PAUSE_CYCLES;
    waits = live_waits;
    $display("golden pause of %0d cycles in row %0d at cycle %0d", PAUSE_CYCLES, PAUSE_ROW, cycle);

    // Live row that reads the late golden row
    wait (live_index >= swath_live_start[0] + (PAUSE_ROW - 2) * swath_row_beats[0]);
    held = 0;
    longest = 0;
    while (live_index < swath_live_start[0] + (PAUSE_ROW - 1) * swath_row_beats[0]) begin
      @(posedge clk);
      held = (gold_tvalid && !gold_tready && gold_index < late_end) ? held + 1 : 0;
      longest = (held > longest) ? held : longest;
    end
    random_gaps = 1'b1;

    $display("live beats waited %0d cycles after the pause, golden beats at most %0d", live_waits - waits, longest);
    if (live_waits == waits) begin
      report_error("the golden pause held no live beat, so the pending-write queue never filled");
    end
    if (longest > PAUSE_HOLD) begin
      report_error($sformatf("a golden beat of rows %0d to %0d waited %0d cycles while live row %0d read them",
                             PAUSE_ROW, PAUSE_ROW + 1, longest, PAUSE_ROW - 2));
    end
  endtask

  // ==========================================================================
  // Column check of the pending-write queue
  // ==========================================================================

  // Most codes that end in one golden beat of a swath, parsed by the code lengths and the
  // parameter rule of the stream. A lane that is not held decodes one code a cycle, so it takes
  // a new beat at least that often.
  function automatic int most_codes(input int swath);
    bit bits [$];
    int ends [$];
    int position;
    int quotient;
    int k;
    int most;

    most = 0;
    for (int s = 0; s < 4; s++) begin
      bits.delete();
      ends.delete();
      for (int i = swath_gold_start[swath]; i < swath_gold_start[swath + 1]; i++) begin
        if (int'(gold_beats[i][65:64]) == s) begin
          for (int b = 0; b < 64; b++) begin
            bits.push_back(gold_beats[i][b]);
          end
          ends.push_back(0);
          if (gold_beats[i][66]) begin
            position = 0;
            k = 2;
            for (int p = 0; p < 512; p++) begin
              quotient = 0;
              while (quotient < 8 && position + quotient < bits.size() && bits[position + quotient]) begin
                quotient++;
              end
              position = position + quotient + ((quotient == 8) ? 8 : 1 + k);
              if ((position - 1) / 64 < ends.size()) begin
                ends[(position - 1) / 64]++;
              end
              if (quotient == 0 && k > 0) begin
                k--;
              end else if (quotient >= 2 && k < 7) begin
                k++;
              end
            end

            foreach (ends[b]) begin
              most = (ends[b] > most) ? ends[b] : most;
            end
            bits.delete();
            ends.delete();
          end
        end
      end
    end
    return most;
  endfunction

  // Golden beats of one stripe row of a swath, in the order of the case
  function automatic void row_packet(input int swath, input int stripe, input int row, output int beats [$]);
    int packet;
    beats.delete();
    packet = 0;
    for (int i = swath_gold_start[swath]; i < swath_gold_start[swath + 1] && packet <= row; i++) begin
      if (int'(gold_beats[i][65:64]) == stripe) begin
        if (packet == row) begin
          beats.push_back(i);
        end
        if (gold_beats[i][66]) begin
          packet++;
        end
      end
    end
  endfunction

  // Golden beat in which the code of a pixel ends, in the packet of one stripe row
  function automatic int code_end_beat(input int swath, input int stripe, input int row, input int pixel);
    int beats [$];
    int position;
    int quotient;
    int k;

    row_packet(swath, stripe, row, beats);
    position = 0;
    k = 2;
    for (int p = 0; p <= pixel && position < 64 * beats.size(); p++) begin
      quotient = 0;
      while (quotient < 8 && position + quotient < 64 * beats.size() &&
             gold_beats[beats[(position + quotient) / 64]][(position + quotient) % 64]) begin
        quotient++;
      end
      position = position + quotient + ((quotient == 8) ? 8 : 1 + k);
      if (quotient == 0 && k > 0) begin
        k--;
      end else if (quotient >= 2 && k < 7) begin
        k++;
      end
    end
    if (position == 0 || position > 64 * beats.size()) begin
      return -1;
    end
    return beats[(position - 1) / 64];
  endfunction

  // The beats of one stripe row that follow a held beat in the send order go ahead of it, and the
  // rest of the swath keeps its order. Returns the held beat's new send position.
  function automatic int send_first(input int swath, input int held, input int stripe, input int row);
    int beats [$];
    bit member [int];
    int first [$];
    int rest [$];
    int position;

    row_packet(swath, stripe, row, beats);
    foreach (beats[b]) begin
      member[beats[b]] = 1'b1;
    end
    position = swath_gold_start[swath];
    while (gold_order[position] != held) begin
      position++;
    end
    for (int i = position; i < swath_gold_start[swath + 1]; i++) begin
      if (member.exists(gold_order[i])) begin
        first.push_back(gold_order[i]);
      end else begin
        rest.push_back(gold_order[i]);
      end
    end
    foreach (first[i]) begin
      gold_order[position + i] = first[i];
    end
    foreach (rest[i]) begin
      gold_order[position + first.size() + i] = rest[i];
    end
    return position + first.size();
  endfunction

  // The code allows an escape for any pixel. The pixels of one stripe row from a given one on are
  // sent as escapes, each with the residual of its own code, and the packet grows by the beats
  // that this needs. The send order is set back to the case's own, so this comes before any lag.
  task automatic escape_row_end(input int swath, input int stripe, input int row, input int from_pixel);
    int beats [$];
    bit bits [$];
    bit tail [$];
    int position;
    int quotient;
    int k;
    int start;
    int value;
    int needed;
    int added;
    int last;

    row_packet(swath, stripe, row, beats);
    foreach (beats[b]) begin
      for (int i = 0; i < 64; i++) begin
        bits.push_back(gold_beats[beats[b]][i]);
      end
    end
    repeat (16) bits.push_back(1'b0);

    // Residuals of the pixels to escape
    position = 0;
    k = 2;
    start = 0;
    for (int p = 0; p < 512 && position + 16 <= bits.size(); p++) begin
      quotient = 0;
      while (quotient < 8 && bits[position + quotient]) begin
        quotient++;
      end
      value = 0;
      if (quotient == 8) begin
        for (int i = 0; i < 8; i++) begin
          value = 2 * value + int'(bits[position + 8 + i]);
        end
      end else begin
        for (int i = 0; i < k; i++) begin
          value = 2 * value + int'(bits[position + quotient + 1 + i]);
        end
        value = value + (quotient << k);
      end
      if (p == from_pixel) begin
        start = position;
      end
      if (p >= from_pixel) begin
        repeat (8) tail.push_back(1'b1);
        for (int i = 7; i >= 0; i--) begin
          tail.push_back(value[i]);
        end
      end
      position = position + quotient + ((quotient == 8) ? 8 : 1 + k);
      if (quotient == 0 && k > 0) begin
        k--;
      end else if (quotient >= 2 && k < 7) begin
        k++;
      end
    end
    needed = (start + tail.size() + 63) / 64;
    added = needed - beats.size();
    if (tail.size() != 16 * (512 - from_pixel) || added < 0 || gold_count + added > MAX_GOLD_BEATS) begin
      report_error($sformatf("stripe %0d of row %0d of swath %0d could not be sent with escapes from pixel %0d",
                             stripe, row, swath, from_pixel));
      return;
    end

    // New beats right after the packet's last one
    last = beats[beats.size() - 1];
    for (int i = gold_count - 1; i > last; i--) begin
      gold_beats[i + added] = gold_beats[i];
    end
    for (int j = 0; j < added; j++) begin
      gold_beats[last + 1 + j] = {gold_beats[last][67], 1'b0, 2'(stripe), 64'h0};
      beats.push_back(last + 1 + j);
    end
    for (int i = start; i < 64 * needed; i++) begin
      gold_beats[beats[i / 64]][i % 64] = (i - start < tail.size()) ? tail[i - start] : 1'b0;
    end
    gold_beats[last][66] = 1'b0;
    gold_beats[beats[needed - 1]][66] = 1'b1;

    gold_count = gold_count + added;
    for (int s = swath + 1; s <= swath_count; s++) begin
      swath_gold_start[s] = swath_gold_start[s] + added;
    end
    for (int i = 0; i < gold_count; i++) begin
      gold_order[i] = i;
    end
    for (int s = 0; s < swath_count; s++) begin
      swath_gold_ready[s] = gold_row_first(s, 3);
    end
  endtask

  // Swath 1 has lanes 2 and 3 only, so each live beat taken reads half B in the next cycle. By the
  // edge rule its last three live rows read the slot of its last golden row and never the slot
  // of row 0 of swath 2. The golden beat that completes lane 3's word 126 of that last row is held
  // back, with all that follows it, until the live side runs through those three rows without a
  // break. Words 126 and 127 then meet reads and are queued. One cycle without a live beat drains
  // the older of the two while no lane has a word to write, and only then do the beats of swath 2
  // follow. Lane 3 writes row 0 of swath 2 straight into its own slot and reaches column 127
  // while word 127 still waits, so it must stand there until the live side stops reading at the
  // end of the swath. Its FIFO fills meanwhile and gold_tready stays low.
  //
  // In the case's stream words 125 to 127 of that row end in one beat, so the row's last eight
  // pixels are sent as escapes, which puts words 126 and 127 in a beat of their own. Stripe 2's
  // rest of the row goes ahead of the held beat, so that lane 2 has finished the row and queues
  // nothing.
  task automatic queue_column_setup();
    int row;
    int complete_beat;

    row = swath_height[1] - 1;
    if (swath_count < 3 || swath_config[1][35:32] != 4'b1100 || swath_config[2][35:32] != 4'b1111 ||
        swath_height[1] < 4) begin
      report_error($sformatf("case %s has no swath 1 of lanes 2 and 3 before a full-width swath, so the column wait of the pending-write queue cannot be set up",
                             case_name));
      return;
    end
    escape_row_end(1, 3, row, 504);
    complete_beat = code_end_beat(1, 3, row, 503);
    column_held = code_end_beat(1, 3, row, 507);
    if (complete_beat < 0 || column_held <= complete_beat) begin
      report_error($sformatf("words 125 and 126 of stripe 3 in row %0d of swath 1 end in one golden beat, so the column wait of the pending-write queue cannot be set up",
                             row));
      column_held = -1;
      return;
    end
    column_held = send_first(1, column_held, 2, row);
  endtask

  // The lanes get one row time to decode what they hold before the release, and COLUMN_SETTLE
  // cycles for lane 3's last eight pixels after it. The run fails unless a live beat is taken in
  // every cycle from the release to the swath's last beat but the one left out, and unless
  // gold_tready is still low with a beat offered at that last beat, after more cycles than a
  // running lane can take over one beat. The last beat of a swath reads no macro, so the queued
  // word cannot drain before it.
  task automatic queue_column_hold();
    int first;
    int beats;
    int row;
    int hold_beat;
    int need;
    int taken;
    int since;
    int held;
    int longest;
    int limit;
    int misses;
    int missed_beat;
    longint missed_cycle;
    bit gap_asked;
    bit gap_seen;

    if (column_held < 0) begin
      return;
    end
    first = swath_live_start[1];
    beats = swath_row_beats[1];
    row = swath_height[1] - 1;
    limit = ((most_codes(1) > most_codes(2)) ? most_codes(1) : most_codes(2)) + CODE_SLACK;

    // Live side held at the first of the three rows, golden source at the held beat
    hold_beat = first + (row - 2) * beats;
    live_limit = hold_beat;
    wait (configured >= 2);
    @(posedge clk);
    if (gold_index > column_held) begin
      report_error($sformatf("golden source already past beat %0d when swath 2 was staged, so the column wait of the pending-write queue cannot be set up",
                             column_held));
      return;
    end
    gold_limit = column_held;
    wait (live_index >= hold_beat && gold_index >= column_held);
    repeat (ROW_LIMIT) @(posedge clk);

    // Release, one cycle left out, then swath 2
    phase = "column wait of the pending-write queue";
    $display("column wait: lane 3's last words of row %0d of swath 1 released at cycle %0d", row, cycle);
    gold_limit = swath_gold_start[2];
    live_limit = live_count;
    need = swath_live_start[2] - hold_beat;
    taken = 0;
    since = -1;
    held = 0;
    longest = 0;
    misses = 0;
    missed_beat = -1;
    missed_cycle = 0;
    gap_asked = 1'b0;
    gap_seen = 1'b0;
    while (taken < need) begin
      @(posedge clk);
      held = (gold_tvalid && !gold_tready) ? held + 1 : 0;
      longest = (held > longest) ? held : longest;
      if (live_tvalid && live_tready) begin
        taken++;
      end else if (gap_asked && !gap_seen && !live_tvalid) begin
        gap_seen = 1'b1;
        gold_limit = swath_gold_start[3];
      end else begin
        if (misses == 0) begin
          missed_beat = hold_beat + taken;
          missed_cycle = cycle;
        end
        misses++;
      end
      since = (taken > 0) ? since + 1 : since;
      if (since == COLUMN_SETTLE) begin
        live_gap = 1;
        gap_asked = 1'b1;
      end
    end
    $display("column wait: gold_tready low for %0d cycles at the last live beat of swath 1, at most %0d codes end in one beat",
             held, limit - CODE_SLACK);

    if (misses > 0) begin
      report_error($sformatf("column wait of the pending-write queue not reached: live beat %0d (row %0d of swath 1) waited at cycle %0d (live waits in all %0d), so half B was not read in every cycle",
                             missed_beat, (missed_beat - first) / beats, missed_cycle, misses));
    end else if (!gap_seen) begin
      report_error("column wait of the pending-write queue not reached: the cycle without a live beat that drains word 126 of lane 3 never came");
    end else if (held <= limit) begin
      report_error($sformatf("column wait of the pending-write queue not reached: gold_tready was low for %0d cycles when the live side stopped reading half B at the end of swath 1, not more than the %0d a running lane can take over one beat, so lane 3 never waited at the column of its queued word 127",
                             held, limit));
    end
    phase = "traffic";
  endtask

  // ==========================================================================
  // Live side at a held lane
  // ==========================================================================

  // Lane 3 is held inside golden row HELD_ROW of the last swath, while lanes 0 to 2 finish that
  // row. The golden beat that completes lane 3's word held_words is held back with all that
  // follows it, and the rest of the row of stripes 0 to 2 goes ahead of it. Live row
  // HELD_ROW - 2 has that row as its bottom window row, so by the acceptance rule the live side
  // takes its beats up to the one that needs word held_words - 1 of stripe 3 and waits at the
  // next one.
  task automatic held_lane_setup();
    int complete_beat;
    int beat;

    held_swath = swath_count - 1;
    if (swath_row_beats[held_swath] != 512 || swath_height[held_swath] < HELD_ROW + 3) begin
      report_error($sformatf("case %s has no full-width last swath of %0d rows or more, so the live side cannot meet a held lane",
                             case_name, HELD_ROW + 3));
      held_swath = -1;
      return;
    end
    beat = -1;
    for (int words = HELD_WORDS; words < 128 && beat < 0; words++) begin
      complete_beat = code_end_beat(held_swath, 3, HELD_ROW, 4 * words - 1);
      beat = code_end_beat(held_swath, 3, HELD_ROW, 4 * words + 3);
      if (complete_beat < 0 || beat <= complete_beat) begin
        beat = -1;
      end else begin
        held_words = words;
      end
    end
    if (beat < 0) begin
      report_error($sformatf("no word of stripe 3 from word %0d on in row %0d of swath %0d follows a golden beat of its own, so the live side cannot meet a held lane",
                             HELD_WORDS, HELD_ROW, held_swath));
      held_swath = -1;
      return;
    end
    for (int stripe = 0; stripe < 3; stripe++) begin
      held_beat = send_first(held_swath, beat, stripe, HELD_ROW);
    end
  endtask

  // Lane 3 decodes at most the six beats that it holds, one pixel a cycle, and the live side then
  // takes at most one row of beats, one a cycle, so two row times cover both. The sources and
  // the record sink run without gaps meanwhile.
  task automatic held_lane_check();
    int first;
    int stop;

    if (held_swath < 0) begin
      return;
    end
    first = swath_live_start[held_swath] + (HELD_ROW - 2) * swath_row_beats[held_swath];
    stop = first + 384 + held_words - 1;
    wait (configured >= held_swath);
    @(posedge clk);
    if (gold_index > held_beat) begin
      report_error($sformatf("golden source already past beat %0d when swath %0d was staged, so the live side cannot meet a held lane",
                             held_beat, held_swath));
      return;
    end
    gold_limit = held_beat;
    phase = "live side at a held lane";
    wait (live_index >= first && gold_index >= held_beat);
    random_gaps = 1'b0;
    random_ready = 1'b0;
    repeat (2 * ROW_LIMIT) @(posedge clk);

    $display("held lane: live side at beat %0d of row %0d of swath %0d at cycle %0d, lane 3 holding words 0 to %0d of golden row %0d",
             live_index - first, HELD_ROW - 2, held_swath, cycle, held_words - 1, HELD_ROW);
    if (live_index < stop) begin
      report_error($sformatf("live side at a held lane not reached: the live side waited at beat %0d of row %0d of swath %0d while lane 3 held words 0 to %0d of golden row %0d and lanes 0 to 2 the whole row, so it held off beats up to %0d whose window was in place",
                             live_index - first, HELD_ROW - 2, held_swath, held_words - 1, HELD_ROW, stop - first - 1));
    end else if (live_index > stop) begin
      report_error($sformatf("live side took beats %0d to %0d of row %0d of swath %0d while lane 3 held words 0 to %0d of golden row %0d, so beat %0d was accepted before the golden beat that completes word %0d of its bottom window row was sent",
                             stop - first, live_index - first - 1, HELD_ROW - 2, held_swath, held_words - 1, HELD_ROW,
                             stop - first, held_words));
    end
    gold_limit = swath_gold_start[held_swath + 1];
    random_gaps = 1'b1;
    random_ready = 1'b1;
    phase = "traffic";
  endtask

  // ==========================================================================
  // Depth of the pending-write queue
  // ==========================================================================

  // In a full-width swath live beats 0 to 254 of a row read half A in every cycle and beats 255 to
  // 510 read half B, and live row r-2 reads the slot of golden row r but not that of row r+1. The
  // golden beat that completes the last few words of one lane in row r is held back, with all
  // that follows it, and the other lanes' rest of that row goes ahead of it. The live side waits
  // at the first beat of row r-2 that reads the lane's half until the lanes have had one row time
  // for what they hold. Live beats then run through that half without a break, so the held words
  // meet reads and are queued, and the lane's next words go straight into the slot of row r+1.
  // Only a lane with all 4 of its entries blocked holds off a live beat, so 3 queued words of a
  // lane must not, and 4 must before any beat needs the held words. A case of 4 words alone cannot
  // tell a lane of 3 entries from one of 4, so every lane takes both. Swath 0 has lane 0 with 4
  // words and then every lane with 3, and swath 2 has lanes 3, 2 and 1 with 4, each case two rows
  // or more after the one before.
  task automatic queue_depth_setup();
    int from;
    int swath;
    int lane;
    int words;
    int complete_beat;
    int held;

    depth_row = '{default: -1};
    swath = -1;
    from = 4;
    for (int c = 0; c < DEPTH_CASES; c++) begin
      lane = DEPTH_LANE[c];
      words = DEPTH_WORDS[c];
      if (DEPTH_SWATH[c] != swath) begin
        swath = DEPTH_SWATH[c];
        from = 4;
      end
      held = -1;
      if (swath < swath_count) begin
        for (int row = from; row < swath_height[swath] - 2 && depth_row[c] < 0; row++) begin
          complete_beat = code_end_beat(swath, lane, row, 4 * (128 - words) - 1);
          held = code_end_beat(swath, lane, row, 4 * (128 - words) + 3);
          if (complete_beat >= 0 && held > complete_beat) begin
            depth_row[c] = row;
          end
        end
      end
      if (swath >= swath_count || swath_row_beats[swath] != 512 || depth_row[c] < 0) begin
        report_error($sformatf("case %s has no row in swath %0d whose last %0d words of stripe %0d follow a golden beat of their own, so the depth of the pending-write queue cannot be checked",
                               case_name, swath, words, lane));
        depth_row[c] = -1;
        continue;
      end

      // Other lanes' rest of the row ahead of the held beat
      for (int other = 0; other < 4; other++) begin
        if (other != lane) begin
          depth_held[c] = send_first(swath, held, other, depth_row[c]);
        end
      end
      from = depth_row[c] + 2;
    end
  endtask

  task automatic queue_depth_check(input int depth_case);
    int swath;
    int lane;
    int words;
    int half;
    int row;
    int hold_beat;
    int reads;
    int column;
    int limit_saved;
    int taken;
    int misses;
    int missed_beat;
    int missed_taken;
    longint missed_cycle;
    string half_name;

    if (depth_row[depth_case] < 0) begin
      return;
    end
    swath = DEPTH_SWATH[depth_case];
    lane = DEPTH_LANE[depth_case];
    words = DEPTH_WORDS[depth_case];
    half = lane / 2;
    half_name = half ? "B" : "A";
    row = depth_row[depth_case];

    // Beats that read the half, and the first that needs a held word
    reads = 255 + half;
    column = 128 * lane + 127 - words - 255 * half;
    hold_beat = swath_live_start[swath] + (row - 2) * swath_row_beats[swath] + 255 * half;

    // Once the next swath is staged, feed_configs leaves gold_limit alone until this swath ends
    live_limit = hold_beat;
    wait (configured > swath || configured >= swath_count - 1);
    @(posedge clk);
    if (gold_index > depth_held[depth_case]) begin
      report_error($sformatf("golden source already past beat %0d, so the depth of the pending-write queue cannot be checked",
                             depth_held[depth_case]));
      return;
    end
    limit_saved = gold_limit;
    gold_limit = depth_held[depth_case];
    wait (live_index >= hold_beat && gold_index >= depth_held[depth_case]);
    repeat (ROW_LIMIT) @(posedge clk);

    // Release, then the live beats that read the half
    phase = "pending-write queue depth";
    $display("queue depth: lane %0d's last %0d words of row %0d of swath %0d released at cycle %0d",
             lane, words, row, swath, cycle);
    gold_limit = limit_saved;
    live_limit = live_count;
    taken = 0;
    misses = 0;
    missed_beat = -1;
    missed_taken = -1;
    missed_cycle = 0;
    while (taken < reads) begin
      @(posedge clk);
      if (live_tvalid && live_tready) begin
        taken++;
      end else begin
        if (misses == 0) begin
          missed_beat = hold_beat + taken;
          missed_taken = taken;
          missed_cycle = cycle;
        end
        misses++;
      end
    end
    $display("queue depth: live beats waited %0d cycles over half %s with lane %0d's %0d words queued",
             misses, half_name, lane, words);
    if (misses > 0 && missed_taken >= column) begin
      report_error($sformatf("depth of the pending-write queue not reached: live beat %0d (row %0d of swath %0d) first waited at cycle %0d and needs lane %0d's held words of row %0d, so they were not all queued under reads of half %s",
                             missed_beat, row - 2, swath, missed_cycle, lane, row, half_name));
    end else if (words < 4 && misses > 0) begin
      report_error($sformatf("live beat %0d (row %0d of swath %0d) waited at cycle %0d while lane %0d had %0d words in the pending-write queue, fewer than its 4 entries",
                             missed_beat, row - 2, swath, missed_cycle, lane, words));
    end else if (words == 4 && misses == 0) begin
      report_error($sformatf("depth of the pending-write queue not reached: lane %0d's last 4 words of row %0d of swath %0d were queued under reads of half %s, and no live beat waited",
                             lane, row, swath, half_name));
    end
    phase = "traffic";
  endtask

  // ==========================================================================
  // Ring run: status between swaths and a corrected update
  // ==========================================================================

  task automatic ring_run();
    logic [51:0] status;

    live_limit = swath_live_start[1];
    restage_swath = 2;
    fork
      feed_configs(1);
    join_none

    phase = "status after swath 0";
    wait (record_swath >= 1);
    ring_read(status);
    check_status(status, 0, 1'b0);
    live_limit = live_count;
    phase = "traffic";
  endtask

  // ==========================================================================
  // Band offsets in status
  // ==========================================================================

  // Where the offset changes, the live source stops before the band's first beat. A whole status
  // capture then passes in the pause, while no beat of the band has been taken, and it must show
  // the offset of the band before. Once live_tready is high, a second capture is started and the
  // band's first beat is offered at the next clk edge, so it is taken at the second clk edge
  // after the ring_clk edge that samples the command. The core samples the status within four
  // clk cycles of that edge, and the compare stage selects the new offset four edges after the
  // beat is taken, so this capture must still show the offset of the band before, although the
  // new one is in use before the ring takes the word.
  task automatic capture_before_band(input int first_beat, input logic [9:0] expected, input int band);
    logic [51:0] status;
    longint command_cycle;
    int waited;

    live_limit = first_beat;
    wait (live_index >= first_beat);
    ring_read(status);
    if (status[9:0] !== expected) begin
      report_error($sformatf("status captured in the pause before band %0d shows offset %s, expected %s from the band before",
                             band, offset_text(status[9:0]), offset_text(expected)));
    end

    waited = 0;
    while (!live_tready && waited < 2 * ROW_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    ring_acquire();
    ring_capture = 1'b1;
    @(posedge ring_clk);
    command_cycle = cycle;
    @(posedge clk);
    live_limit = live_count;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_settle();
    ring_shift_out(status);
    ring_release();
    if (live_index <= first_beat || accept_cycle[first_beat] != command_cycle + 2) begin
      report_error($sformatf("status capture at the first beat of band %0d not reached: the beat was not taken at the second clk edge after the command",
                             band));
    end
    if (status[9:0] !== expected) begin
      report_error($sformatf("status captured before band %0d shows offset %s, expected %s from the band before",
                             band, offset_text(status[9:0]), offset_text(expected)));
    end
  endtask

  task automatic band_checks();
    logic [51:0] status;
    int rows;
    int middle;
    int close;
    logic [9:0] expected;
    logic [23:0] best;

    for (int s = 0; s < swath_count; s++) begin
      for (int b = 0; b < (swath_height[s] + 31) / 32; b++) begin
        expected = band_offsets[swath_band_start[s] + b];
        if (b > 0 && band_offsets[swath_band_start[s] + b - 1] != expected) begin
          capture_before_band(swath_live_start[s] + 32 * b * swath_row_beats[s],
                              band_offsets[swath_band_start[s] + b - 1], b);
        end

        rows = swath_height[s] - 32 * b;
        if (rows > 32) begin
          rows = 32;
        end
        middle = 32 * b + rows / 2;
        wait (live_index >= swath_live_start[s] + middle * swath_row_beats[s]);
        ring_read(status);
        if (status[9:0] !== expected) begin
          report_error($sformatf("status offset %s in band %0d of swath %0d, expected %s",
                                 offset_text(status[9:0]), b, s, offset_text(expected)));
        end

        // Best sum of the latest close, which ended the band before
        close = swath_close_start[s] + b - 1;
        best = (close >= 0) ? band_closes[close][33:10] : 24'd0;
        if (status[33:10] !== best) begin
          report_error($sformatf("status best sum %0d in band %0d of swath %0d, expected %0d of the latest close",
                                 status[33:10], b, s, best));
        end
      end
    end
  endtask

  // ==========================================================================
  // Best sum of a band close held in a live pause
  // ==========================================================================

  // The live source stops right after the beat that closes band 0, so the window bus goes idle
  // while the search is still to run. The search must finish on its own, and the status
  // captured in the pause must already show the sum of that close. Swath 0 must hold exactly one
  // close, which makes its final best sum the one expected.
  task automatic close_in_pause();
    logic [51:0] status;
    int close_beat;

    if (swath_height[0] < 32 || swath_height[0] >= 64) begin
      report_error($sformatf("swath 0 of %0d rows does not close exactly one band", swath_height[0]));
      return;
    end
    close_beat = swath_live_start[0] + 31 * swath_row_beats[0] + swath_row_beats[0] - 17;
    live_limit = close_beat + 1;
    wait (live_index > close_beat);
    phase = "live pause after the band close";
    repeat (PAUSE_CYCLES) @(posedge clk);
    ring_read(status);
    if (status[33:10] !== swath_best[0]) begin
      report_error($sformatf("best sum %0d in the pause after the band close, expected %0d",
                             status[33:10], swath_best[0]));
    end
    live_limit = live_count;
    phase = "traffic";
  endtask

  // ==========================================================================
  // Short swath height
  // ==========================================================================

  // The first swath's word with other lane enables, height and clear. No swath has run since the
  // core reset, so the offsets and the best sum must still read 0.
  task automatic stage_config(input logic [3:0] enable, input int height, input bit clear, input bit expected);
    logic [51:0] value;
    logic [51:0] status;
    string word;

    value = swath_config[0];
    value[35:32] = enable;
    value[50:36] = 15'(height);
    value[51] = clear;
    word = $sformatf("lane enables %b, height %0d, CLEAR %b", enable, height, clear);
    ring_write(value);
    ring_read(status);

    if (status[36] !== expected) begin
      report_error($sformatf("CONFIG %b after staging %s, expected %b", status[36], word, expected));
    end
    if (!status[37]) begin
      report_error($sformatf("STAGED low after staging %s", word));
    end
    if (status[35:34] != 2'b00 || status[33:0] != 0 || status[51:38] != 0) begin
      report_error($sformatf("status %h after staging %s, expected only STAGED and CONFIG", status, word));
    end
  endtask

  // CONFIG follows the lane enable mask alone. A height below 8 is legal, an invalid mask sets
  // the bit until a clear, and a clear that carries an invalid mask leaves it set.
  task automatic short_height_config();
    phase = "short heights staged";
    stage_config(4'b1111,  7, 1'b0, 1'b0);
    stage_config(4'b1111,  8, 1'b0, 1'b0);
    stage_config(4'b0101,  8, 1'b0, 1'b1);
    stage_config(4'b1111,  4, 1'b0, 1'b1);
    stage_config(4'b1111,  7, 1'b1, 1'b0);
    stage_config(4'b0000,  4, 1'b0, 1'b1);
    stage_config(4'b1011,  7, 1'b1, 1'b1);
    stage_config(4'b1111,  8, 1'b1, 1'b0);
    stage_config(4'b1111,  4, 1'b1, 1'b0);
    stage_config(4'b0111,  0, 1'b0, 1'b0);
    stage_config(4'b1001,  8, 1'b1, 1'b1);
    stage_config(4'b0110,  8, 1'b0, 1'b1);
    stage_config(4'b1100,  7, 1'b1, 1'b0);

    // The case's own word again
    stage_config(swath_config[0][35:32], int'(swath_config[0][50:36]), 1'b0, 1'b0);
  endtask

  // Before the paused swath, the golden source waits for the record that ends the swath before,
  // and only then is the swath staged. The live side has then compared every row that golden row
  // 0 of the swath waits for, so only the missing first golden beat of the swath holds that row,
  // and the configuration must stay staged until the beat is sent.
  task automatic configure_after_end(input int swath);
    logic [51:0] value;
    logic [51:0] status;

    wait (record_swath >= swath);
    phase = $sformatf("pause before swath %0d", swath);
    $display("golden source paused before swath %0d from the end of swath %0d at cycle %0d", swath, swath - 1, cycle);
    value = swath_config[swath];
    value[51] = value[51] | clear_next;
    clear_next = 1'b0;
    ring_write(value);
    ring_read(status);
    if (status[37] !== 1'b1) begin
      report_error($sformatf("configuration of swath %0d taken with no golden beat of it sent, after swath %0d ended",
                             swath, swath - 1));
    end
    repeat (ROW_LIMIT) @(posedge clk);
    ring_read(status);
    if (status[37] !== 1'b1) begin
      report_error($sformatf("configuration of swath %0d taken within %0d cycles with no golden beat of it sent, after swath %0d ended",
                             swath, ROW_LIMIT, swath - 1));
    end
    phase = $sformatf("configuring swath %0d", swath);
  endtask

  // A swath staged below 8 rows must run exactly 8 and leave CONFIG low. Swaths follow each
  // other without a pause, so the next swath may start before this one's last record leaves,
  // except before the paused swath.
  task automatic short_swath_ends();
    logic [51:0] status;
    int packets;
    int rows;
    int shorts;

    shorts = 0;
    for (int s = 0; s < swath_count; s++) begin
      if (int'(swath_config[s][50:36]) < MIN_HEIGHT) begin
        shorts++;

        // Rows in the vectors
        packets = 0;
        rows = 0;
        for (int i = swath_gold_start[s]; i < swath_gold_start[s + 1]; i++) begin
          packets = packets + int'(gold_beats[i][66]);
        end
        for (int i = swath_live_start[s]; i < swath_live_start[s + 1]; i++) begin
          rows = rows + int'(live_beats[i][32]);
        end
        if (packets != MIN_HEIGHT * swath_row_beats[s] / 128 || rows != MIN_HEIGHT) begin
          report_error($sformatf("swath %0d of case %s holds %0d golden packets and %0d live rows, not %0d rows",
                                 s, case_name, packets, rows, MIN_HEIGHT));
        end

        // Swath end
        wait (record_swath > s);
        if (swath_end_row[s] < 0) begin
          report_error($sformatf("no defect_tlast in swath %0d staged at height %0d", s, swath_config[s][50:36]));
        end else if (swath_end_row[s] != MIN_HEIGHT - 1) begin
          report_error($sformatf("defect_tlast on row %0d of swath %0d staged at height %0d, expected row %0d",
                                 swath_end_row[s], s, swath_config[s][50:36], MIN_HEIGHT - 1));
        end
        if (gold_index < swath_gold_start[s + 1] || live_index < swath_live_start[s + 1]) begin
          report_error($sformatf("swath %0d ended after %0d golden and %0d live beats, before its %0d and %0d",
                                 s, gold_index - swath_gold_start[s], live_index - swath_live_start[s],
                                 swath_gold_start[s + 1] - swath_gold_start[s],
                                 swath_live_start[s + 1] - swath_live_start[s]));
        end

        ring_read(status);
        if (status[36] !== 1'b0) begin
          report_error($sformatf("CONFIG %b after swath %0d staged at height %0d with lane enables %b, expected 0",
                                 status[36], s, swath_config[s][50:36], swath_config[s][35:32]));
        end
      end
    end
    if (shorts == 0) begin
      report_error($sformatf("case %s stages no height below %0d", case_name, MIN_HEIGHT));
    end
    shorts_done = 1'b1;
  endtask

  // ==========================================================================
  // Ring commands in one cycle
  // ==========================================================================

  // The word has an invalid lane mask, so an update that is carried out sets CONFIG, and a
  // nonzero height field, which no status word has, so a capture that is carried out shows in
  // the readback
  task automatic ring_command_collisions();
    logic [51:0] word;
    logic [51:0] readback;
    logic [51:0] status;
    logic [51:0] initial_status;

    phase = "ring commands in one cycle";
    word = swath_config[0];
    word[35:32] = 4'b0101;
    word[51] = 1'b0;
    ring_read(initial_status);
    if (initial_status[36]) begin
      report_error("CONFIG set before the ring commands meet");
    end

    // Shift, update and capture: the shift alone
    ring_acquire();
    ring_shift_in(word);
    ring_shift = 1'b1;
    ring_update = 1'b1;
    ring_capture = 1'b1;
    ring_sdi = 1'b1;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_sdi = 1'b0;
    ring_settle();
    ring_shift_out(readback);
    ring_release();
    if (readback !== {1'b1, word[51:1]}) begin
      report_error($sformatf("ring read %h after shift, update and capture in one cycle, expected %h shifted once",
                             readback, {1'b1, word[51:1]}));
    end
    ring_read(status);
    if (status[36] || status[37] !== initial_status[37]) begin
      report_error($sformatf("CONFIG %b and STAGED %b after shift, update and capture in one cycle, so the update was carried out",
                             status[36], status[37]));
    end

    // Shift and capture: the shift alone
    ring_acquire();
    ring_shift_in(word);
    ring_shift = 1'b1;
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_settle();
    ring_shift_out(readback);
    ring_release();
    if (readback !== {1'b0, word[51:1]}) begin
      report_error($sformatf("ring read %h after shift and capture in one cycle, expected %h shifted once",
                             readback, {1'b0, word[51:1]}));
    end

    // Update and capture: the update alone
    ring_acquire();
    ring_shift_in(word);
    ring_update = 1'b1;
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_settle();
    ring_shift_out(readback);
    ring_release();
    if (readback !== word) begin
      report_error($sformatf("ring read %h after update and capture in one cycle, expected the word %h", readback, word));
    end
    ring_read(status);
    if (!status[36] || !status[37]) begin
      report_error($sformatf("CONFIG %b and STAGED %b after update and capture in one cycle, so the update was not carried out",
                             status[36], status[37]));
    end

    // The case's own word, which clears CONFIG
    stage_config(swath_config[0][35:32], int'(swath_config[0][50:36]), 1'b1, 1'b0);
  endtask

  // ==========================================================================
  // Live framing errors
  // ==========================================================================

  // Stage swath 1's word again with CLEAR. It is already staged, so only the clear changes.
  task automatic live_clear();
    logic [51:0] value;
    value = swath_config[1];
    value[51] = 1'b1;
    ring_write(value);
  endtask

  task automatic live_framing_read(input logic expected, input string when);
    logic [51:0] status;
    ring_read(status);
    expect_errors(status, {expected, 1'b0}, when);
  endtask

  // Wait for the clk negedge whose posedge lies shift edges after the first clk posedge past
  // update_edge, flip live_tlast of the beat offered there, and check that the posedge takes it
  task automatic flip_live_at(input realtime update_edge, input int shift);
    int index;
    do begin
      @(negedge clk);
    end while ($realtime + period_ns / 2.0 - shift * period_ns <= update_edge);
    #(period_ns * 0.1);
    index = live_index;
    if (!live_tvalid) begin
      report_error($sformatf("no live beat offered %0d clk edges from the clear", shift));
      return;
    end
    live_tlast = ~live_tlast;
    @(negedge clk);
    if (live_index <= index || accept_cycle[index] != cycle) begin
      report_error($sformatf("live beat %0d with the misplaced live_tlast not taken %0d clk edges from the clear",
                             index, shift));
    end
  endtask

  // A clear whose update is sampled at a ring_clk edge, with a misplaced live_tlast taken near
  // it. The core stages the word at the third clk edge after that ring_clk edge, and a beat sets
  // LIVE_FRAMING at the second clk edge after the one that takes it. A beat taken at the first
  // clk edge after the ring edge therefore raises the error in the cycle of the clear, which
  // must keep it. The beat taken one edge earlier raises it before the clear, which removes it.
  task automatic live_clear_meets_error(input int shift, input logic expected);
    logic [51:0] value;
    realtime update_edge;
    bit ready_saved;

    ready_saved = random_ready;
    random_ready = 1'b0;
    repeat (40) @(negedge clk);

    value = swath_config[1];
    value[51] = 1'b1;
    ring_acquire();
    ring_shift_in(value);
    ring_update = 1'b1;
    update_edge = $realtime + RING_HALF_NS;
    fork
      begin
        @(negedge ring_clk);
        ring_update = 1'b0;
      end
    join_none
    flip_live_at(update_edge, shift);
    wait (!ring_update);
    ring_settle();
    ring_release();
    random_ready = ready_saved;
    $display("clear staged with a misplaced live_tlast taken %0d clk edges from the first after its ring_clk edge, cycle %0d",
             shift, cycle);
    live_framing_read(expected, $sformatf("after a live framing error %0d clk edges from the first one after the clear's update",
                                          shift));
  endtask

  // One misplaced flag on the beat at a position of the next row, taken before the status is read
  task automatic live_misplace(input int position, input logic [1:0] flags, input string when);
    int index;
    index = swath_live_start[0] + ((live_index - swath_live_start[0]) / swath_row_beats[0] + 1) * swath_row_beats[0]
          + position;
    live_flip[index] = flags;
    wait (live_index > index);
    $display("live beat %0d with live_tuser and live_tlast flipped by %b at cycle %0d", index, flags, cycle);
    repeat (8) @(posedge clk);
    live_framing_read(1'b1, when);
  endtask

  // Each misplaced flag sets LIVE_FRAMING alone, and the block keeps counting its own beats, so
  // every record still matches. The first beat of the swath comes without live_tuser.
  task automatic live_framing_checks();
    phase = "live framing errors";
    wait (configured >= 1 && live_index > swath_live_start[0] + 2 * swath_row_beats[0]);
    live_framing_read(1'b1, "after a first beat of a swath without live_tuser");
    live_clear();
    live_framing_read(1'b0, "after a CLEAR");

    live_misplace(100, 2'b01, "after a live_tlast inside a row");
    live_clear_meets_error(-1, 1'b0);

    live_misplace(swath_row_beats[0] - 1, 2'b01, "after a row end without live_tlast");
    live_clear_meets_error(0, 1'b1);
    live_clear_meets_error(1, 1'b1);
    live_clear();
    live_framing_read(1'b0, "after a CLEAR");

    // The configuration word of swath 2 clears this one
    live_misplace(100, 2'b10, "after a live_tuser inside a swath");
    clear_next = 1'b1;
    phase = "traffic";
  endtask

  // ==========================================================================
  // Offset and best sum in status after a swath
  // ==========================================================================

  // The status pairs the offset in use in the last band, which the close before it refined, with
  // the best sum of the last close. The case must give that close an offset of its own and a sum
  // apart from the close before, so that a status taken from the wrong close fails.
  task automatic check_status_pair();
    logic [51:0] status;
    int swath;
    int band;
    int close;
    logic [9:0] in_use;
    logic [9:0] refined;
    logic [23:0] best;

    phase = "status after the swath";
    swath = swath_count - 1;
    if (swath_height[swath] / 32 < 2) begin
      report_error($sformatf("swath %0d of case %s closes fewer than two bands", swath, case_name));
      return;
    end
    band = swath_band_start[swath] + (swath_height[swath] + 31) / 32 - 1;
    close = swath_close_start[swath] + swath_height[swath] / 32 - 1;
    in_use = band_offsets[band];
    refined = band_closes[close][9:0];
    best = band_closes[close][33:10];
    if (refined == in_use) begin
      report_error($sformatf("the last close of case %s refines %s, the offset already in use",
                             case_name, offset_text(in_use)));
    end
    if (best == band_closes[close - 1][33:10]) begin
      report_error($sformatf("the last two closes of case %s have one best sum %0d", case_name, best));
    end

    ring_read(status);
    $display("status after the swath: offset %s, best sum %0d; last close refined %s", offset_text(status[9:0]),
             status[33:10], offset_text(refined));
    if (status[9:0] !== in_use) begin
      report_error($sformatf("OFFSET %s after the swath, expected %s in use in the last band, not %s refined by its close",
                             offset_text(status[9:0]), offset_text(in_use), offset_text(refined)));
    end
    if (status[33:10] !== best) begin
      report_error($sformatf("BEST_SUM %0d after the swath, expected %0d of the last close, not %0d of the close before",
                             status[33:10], best, band_closes[close - 1][33:10]));
    end
  endtask

  // ==========================================================================
  // Memory test
  // ==========================================================================

  // Poll until done, then the result
  task automatic bist_wait_done();
    logic [31:0] result;
    int polls;

    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    tap_data(18, 32'h0, result);
    while (!result[0]) begin
      polls++;
      if (polls > 100) begin
        report_error("memory test never reported done");
        finish_run();
      end
      repeat (200) @(negedge tap_tck);
      tap_data(18, 32'h0, result);
    end
    $display("memory test done at cycle %0d, status %05h", cycle, result[17:0]);
    if (result[1] || result[17:2] != 0) begin
      report_error($sformatf("memory test failed: any %b, macros %04h", result[1], result[17:2]));
    end
  endtask

  // Clear the run bit and the result
  task automatic bist_clear();
    logic [31:0] result;

    tap_instruction(IR_MBIST_CTRL);
    bist_window = 1'b0;
    tap_data(1, 32'h0, result);
    if (result[0] !== 1'b1) begin
      report_error("MBIST_CTRL did not capture the run bit as set");
    end
    tap_instruction(IR_MBIST_STATUS);
    tap_data(18, 32'h0, result);
    if (result[17:0] != 0) begin
      report_error($sformatf("memory test status %05h after run was cleared", result[17:0]));
    end
  endtask

  // The test overwrote every macro, so a core reset and a new configuration come before traffic
  task automatic bist_core_reset();
    phase = "core reset after the memory test";
    @(negedge clk);
    rst_n = 1'b0;
    ring_write(swath_config[0]);
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    wait_staged();
  endtask

  // Rising edge of tap_tck in Update-DR of MBIST_CTRL with the run bit shifted in, and the clk
  // edges after it. BIST starts at edge BIST_START, and both readies must be low from the next
  // edge on until the run bit is cleared. Each port is sampled as a handshake sees it, before the
  // edge.
  task automatic bist_update_edge(output logic [3:0] seen [BIST_EDGES]);
    tap_tms = 1'b0;
    @(posedge tap_tck);
    $display("run bit set at %0t, cycle %0d", $realtime, cycle);
    for (int edge_number = 1; edge_number <= BIST_EDGES; edge_number++) begin
      @(posedge clk);
      seen[edge_number - 1] = {gold_tvalid, gold_tready, live_tvalid, live_tready};
      if (edge_number == BIST_START) begin
        @(negedge clk);
        bist_window = 1'b1;
      end
    end
    @(negedge tap_tck);
  endtask

  // Run bit shifted in and the scan left in Update-DR, with the capture checked
  task automatic bist_shift_run_bit(input bit pause);
    logic bit_out;
    logic captured;
    tap_instruction(IR_MBIST_CTRL);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b1, captured);
    if (captured !== 1'b0) begin
      report_error("MBIST_CTRL captured the run bit as set before the memory test");
    end
    if (pause) begin
      tap_step(1'b0, 1'b0, bit_out);
      bist_pause();
      tap_step(1'b1, 1'b0, bit_out);
    end
    tap_step(1'b1, 1'b0, bit_out);
  endtask

  // With the core idle since power-on, gold_tready is high until BIST starts
  task automatic bist_run();
    logic [31:0] result;
    logic [3:0]  seen [BIST_EDGES];

    // Bypass register
    phase = "bypass";
    @(negedge tap_tck);
    tap_instruction(IR_BYPASS);
    tap_data(8, 32'hB3, result);
    if (result[7:0] !== 8'h66) begin
      report_error($sformatf("bypass returned %h for %h, expected %h", result[7:0], 8'hB3, 8'h66));
    end

    // Start, then poll until done
    phase = "memory test";
    bist_shift_run_bit(1'b0);
    bist_update_edge(seen);
    for (int edge_number = 1; edge_number <= BIST_START; edge_number++) begin
      if (!seen[edge_number - 1][2]) begin
        report_error($sformatf("memory test with the core idle: gold_tready low before clk edge %0d after the run bit, before BIST starts at edge %0d",
                               edge_number, BIST_START));
      end
    end
    bist_wait_done();
    bist_clear();
    bist_core_reset();
  endtask

  // ==========================================================================
  // Memory test in scan mode
  // ==========================================================================

  // scan_mode holds every macro enable low, so no macro is written or read and
  // its gate stays shut with scan_en low. Each collar then compares a capture
  // register that never changes against both backgrounds, and every macro must
  // fail. A macro that passes was enabled in scan mode, or its collar cannot
  // report a fail.
  task automatic bist_scan_mode();
    logic [31:0] result;

    phase = "memory test in scan mode";
    @(negedge clk);
    scan_mode = 1'b1;
    @(negedge tap_tck);
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 32'h1, result);
    repeat (2) @(negedge tap_tck);
    bist_window = 1'b1;

    tap_instruction(IR_MBIST_STATUS);
    tap_data(18, 32'h0, result);
    for (int polls = 0; !result[0] && polls <= 100; polls++) begin
      repeat (200) @(negedge tap_tck);
      tap_data(18, 32'h0, result);
    end
    $display("memory test in scan mode done at cycle %0d, status %05h", cycle, result[17:0]);
    if (result[17:0] !== 18'h3FFFF) begin
      report_error($sformatf("memory test in scan mode gave status %05h, expected %05h with every macro failed, so the macros of fail bits %04h were enabled in scan mode or their collars report no fail",
                             result[17:0], 18'h3FFFF, ~result[17:2] & 16'hFFFF));
    end

    bist_clear();
    @(negedge clk);
    scan_mode = 1'b0;
    bist_core_reset();
  endtask

  // ==========================================================================
  // Memory test started during traffic
  // ==========================================================================

  int bist_settle_from;

  // The live source stops before live row BIST_ROW and the golden source before golden row
  // BIST_ROW + 4. Golden rows up to BIST_ROW + 3 may start once live row BIST_ROW - 1 is
  // complete, so every golden beat sent is decoded, and live rows BIST_ROW and BIST_ROW + 1 find
  // their whole windows. Once a lane has taken beats of row BIST_ROW + 3, it has at most that row
  // and the rest of the one before left to decode, at one code a cycle, so BIST_SETTLE cycles
  // after both stops every lane FIFO is empty, every window word is in place and the output
  // queue is empty. Both readies must then be high, and they stay high while neither source
  // offers. The scan rests in Pause-DR until then.
  task automatic bist_pause();
    logic bit_out;
    while (cycle < bist_settle_from + BIST_SETTLE) begin
      tap_step(1'b0, 1'b0, bit_out);
    end
    @(posedge clk);
    $display("sources stopped before live row %0d and golden row %0d from cycle %0d, readies %b and %b at cycle %0d",
             BIST_ROW, BIST_ROW + 4, bist_settle_from, gold_tready, live_tready, cycle);
    if (!gold_tready || !live_tready) begin
      report_error($sformatf("memory test in traffic not reached: gold_tready %b and live_tready %b %0d cycles after both sources stopped before live row %0d, expected both high",
                             gold_tready, live_tready, BIST_SETTLE, BIST_ROW));
    end
  endtask

  // Both sources offer again from the first clk edge after the Update-DR edge. Three golden beats
  // of row BIST_ROW + 4 fit the four entries of any lane FIFO and wait there, and the first four
  // live beats of row BIST_ROW have their windows. Each port therefore takes a beat at edges 1 to
  // BIST_START and could take a fourth at the next edge if BIST did not stop it.
  task automatic bist_in_traffic();
    logic [3:0]  seen [BIST_EDGES];
    int          gold_stop;
    int          live_stop;
    int          gold_held;
    int          live_held;
    realtime     update_edge;

    phase = "traffic before the memory test";
    gold_stop = gold_row_first(0, BIST_ROW + 4);
    live_stop = swath_live_start[0] + BIST_ROW * swath_row_beats[0];
    gold_limit = gold_stop;
    live_limit = live_stop;
    last_progress = cycle;
    traffic_on = 1'b1;
    gold_run = 1'b1;
    live_run = 1'b1;
    while (live_index < live_stop || gold_index < gold_stop) begin
      @(posedge clk);
      if (cycle - last_progress > longint'(BIST_SETTLE)) begin
        report_error($sformatf("memory test in traffic not reached: no beat taken for %0d cycles with %0d of %0d golden and %0d of %0d live beats before the stops",
                               BIST_SETTLE, gold_index, gold_stop, live_index, live_stop));
        finish_run();
      end
    end
    bist_settle_from = int'(cycle);

    // Run bit shifted in, scan held in Pause-DR
    phase = "memory test in traffic";
    @(negedge tap_tck);
    bist_shift_run_bit(1'b1);
    update_edge = $realtime + TAP_HALF_NS;

    // Sources armed at the clk falling edge before the one that offers at edge 1
    @(negedge clk);
    while ($realtime + 1.5 * period_ns <= update_edge) begin
      @(negedge clk);
    end
    #(period_ns * 0.1);
    gold_limit = swath_gold_start[1];
    live_limit = swath_live_start[1];
    traffic_on = 1'b0;
    records_checked = 1'b0;

    bist_update_edge(seen);
    gold_held = gold_index;
    live_held = live_index;
    for (int edge_number = 1; edge_number <= BIST_EDGES; edge_number++) begin
      if (edge_number <= BIST_START && seen[edge_number - 1] != 4'b1111) begin
        report_error($sformatf("memory test in traffic: valid and ready %b (golden) and %b (live) before clk edge %0d after the run bit, not both offered and ready up to the start",
                               seen[edge_number - 1][3:2], seen[edge_number - 1][1:0], edge_number));
      end
      if (edge_number > BIST_START && (seen[edge_number - 1][2] || seen[edge_number - 1][0])) begin
        report_error($sformatf("memory test in traffic: valid and ready %b (golden) and %b (live) before clk edge %0d after the run bit, after BIST started at edge %0d",
                               seen[edge_number - 1][3:2], seen[edge_number - 1][1:0], edge_number, BIST_START));
      end
    end

    bist_wait_done();

    // No beat taken while BIST ran
    if (gold_index != gold_held || live_index != live_held) begin
      report_error($sformatf("%0d golden and %0d live beats taken while the memory test ran",
                             gold_index - gold_held, live_index - live_held));
    end
    @(negedge clk);
    live_run = 1'b0;
    gold_run = 1'b0;
    gold_tvalid = 1'b0;
    live_tvalid = 1'b0;
    bist_clear();

    rst_n = 1'b0;
    rewind_traffic();
    bist_core_reset();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Run selection
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_folder));
    if (cases_folder.len() > 0 && cases_folder[cases_folder.len() - 1] != "/") begin
      cases_folder = {cases_folder, "/"};
    end
    void'($urandom(seed));
    case (test_name)
      "workload", "idle":  case_name = "workload";
      "half":              case_name = "half";
      "worst":             case_name = "worst";
      "uneven":            case_name = "uneven";
      "band_shift":        case_name = "band_shift";
      "stalls", "reset_core", "reset_ring", "reset_tap", "ring", "bist": case_name = "small";
      default: begin
        report_error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    $display("test %s on case %s in %s, clock period %0.3f ns, seed %0d", test_name, case_name, cases_folder,
             period_ns, seed);
    load_case();
    if (case_name == "small" && swath_count != 3) begin
      report_error("the single-domain and ring runs need a case of three swaths");
      finish_run();
    end

    // Lanes of one half held back in the last swath. The live side then catches them in their
    // half, so their pending writes pile up under its reads and drain once it moves on to the
    // other half. The single-domain ring run holds back stripe 1 further than stripe 0, which
    // stops lanes 0 and 1 on a full queue with both pixel stages full.
    void'($value$plusargs("stripe0_lag=%d", stripe_lag[0]));
    void'($value$plusargs("stripe1_lag=%d", stripe_lag[1]));
    void'($value$plusargs("stripe2_lag=%d", stripe_lag[2]));
    void'($value$plusargs("stripe3_lag=%d", stripe_lag[3]));
    if (stripe_lag[0] > 0 || stripe_lag[1] > 0 || stripe_lag[2] > 0 || stripe_lag[3] > 0) begin
      if (swath_row_beats[swath_count - 1] != 512) begin
        report_error("the stripe lag needs a full-width last swath");
        finish_run();
      end
      lag_stripes(swath_count - 1, stripe_lag);
      stripes_lagged = 1'b1;
      lagged_from = swath_live_start[swath_count - 1] + swath_row_beats[swath_count - 1];
      $display("golden stripes 0 to 3 of swath %0d sent %0d, %0d, %0d and %0d beats late", swath_count - 1,
               stripe_lag[0], stripe_lag[1], stripe_lag[2], stripe_lag[3]);
    end

    // Watchdog bound from the rows to be compared
    begin
      longint rows;
      rows = 0;
      for (int s = 0; s < swath_count; s++) begin
        rows = rows + longint'(swath_height[s]);
      end
      cycle_limit = 2 * (rows * 600 + 40000);
      if (test_name == "stalls") begin
        cycle_limit = 3 * cycle_limit;
      end
    end

    // Steady state of swath 0 leaves out the rows that fill and drain the golden buffer
    steady_begin = swath_live_start[0] + STEADY_ROW * swath_row_beats[0];
    steady_end = swath_live_start[0] + (swath_height[0] - STEADY_ROW) * swath_row_beats[0];

    power_on(test_name == "ring");

    case (test_name)
      "workload": begin
        start_traffic(1'b1);
        wait_records();
        final_status();
        check_row_rate(1'b1, 1'b1);
        report_latency(1'b1);
      end

      "idle": begin
        phase = "idle";
        idle_window = 1'b1;
        repeat (IDLE_CYCLES) @(posedge clk);
        idle_window = 1'b0;
        begin
          logic [51:0] status;
          ring_read(status);
          if (!status[37]) begin
            report_error("configuration taken with no swath");
          end
          if (status[36:34] != 3'b000) begin
            report_error($sformatf("error flags %b set while idle", status[36:34]));
          end
        end
        if (record_index != 0) begin
          report_error("records emitted while idle");
        end
        short_height_config();
        ring_command_collisions();
      end

      "half", "worst", "uneven": begin
        start_traffic(1'b1);
        if (test_name == "half") begin
          close_in_pause();
        end
        wait_records();
        final_status();
        check_row_rate(1'b0, swath_row_beats[0] == 512);
        if (test_name == "worst") begin
          check_lane_rate(1);
        end
        report_latency(1'b0);
      end

      "stalls": begin
        held_lane_setup();
        random_gaps = 1'b1;
        random_ready = 1'b1;
        start_traffic(1'b1);

        // Live beats offered while the golden stream is held
        gold_gap = HOLD_CYCLES;
        golden_pause();
        held_lane_check();

        wait (live_index >= live_count && gold_index >= gold_count);
        random_ready = 1'b0;
        wait_records();
        final_status();
        report_latency(1'b0);
      end

      "band_shift": begin
        random_ready = 1'b1;
        live_flip[swath_live_start[0]] = 2'b10;
        for (int s = swath_count - 1; s > 0; s--) begin
          if (int'(swath_config[s - 1][50:36]) < MIN_HEIGHT) begin
            paused_swath = s;
          end
        end
        start_traffic(1'b1);
        fork
          short_swath_ends();
          live_framing_checks();
        join_none
        band_checks();
        random_ready = 1'b0;
        wait_records();
        wait (shorts_done);
        final_status();
        check_status_pair();
        report_latency(1'b0);
      end

      "reset_core": begin
        start_traffic(1'b0);
        wait (live_index >= swath_live_start[0] + swath_row_beats[0]);
        wait (record_index > 0 || live_index >= swath_live_start[0] + (swath_height[0] - 4) * swath_row_beats[0]);
        $display("%0d records before the core reset", record_index);
        golden_framing_checks();
        reset_core_mid_traffic();
        fork
          feed_configs(1);
        join_none
        wait_records();
        final_status();
        report_latency(1'b0);
      end

      "reset_ring": begin
        start_traffic(1'b0);
        reset_ring_mid_traffic();
        wait_records();
        final_status();
        report_latency(1'b0);
      end

      "reset_tap": begin
        configs_early = 1'b1;
        queue_column_setup();
        queue_depth_setup();
        start_traffic(1'b1);
        fork
          begin
            for (int c = 0; c < DEPTH_CASES; c++) begin
              if (DEPTH_SWATH[c] < 2) begin
                queue_depth_check(c);
              end
            end
            queue_column_hold();
            for (int c = 0; c < DEPTH_CASES; c++) begin
              if (DEPTH_SWATH[c] >= 2) begin
                queue_depth_check(c);
              end
            end
          end
        join_none
        reset_tap_mid_access();
        wait_records();
        final_status();
        report_latency(1'b0);
      end

      "ring": begin
        start_traffic(1'b0);
        ring_run();
        wait_records();
        final_status();
        report_latency(1'b0);
      end

      "bist": begin
        bist_run();
        bist_scan_mode();
        bist_in_traffic();
        start_traffic(1'b1);
        wait_records();
        final_status();
        report_latency(1'b0);
      end

      default: begin
      end
    endcase

    if (stripes_lagged) begin
      for (int h = 0; h < 2; h++) begin
        if (stripe_lag[2 * h] > 0 || stripe_lag[2 * h + 1] > 0) begin
          $display("live beats of half %s waited %0d cycles behind the lagged stripes", h ? "B" : "A", lagged_waits[h]);
          if (lagged_waits[h] == 0) begin
            report_error($sformatf("the stripe lag held no live beat in half %s, so lanes %0d and %0d never fell behind",
                                   h ? "B" : "A", 2 * h, 2 * h + 1));
          end
        end
      end
    end
    if (test_name != "idle" && record_index != record_count) begin
      report_error($sformatf("%0d of %0d records received", record_index, record_count));
    end
    if (test_name != "idle") begin
      $display("output queue held at most %0d records, %0d beats taken at the credit limit", queue_peak, queue_full);
      $display("%0d swath ends marked by defect_tlast, %0d with an empty mask", ends_seen, empty_ends);
      if (ends_seen != expected_ends || empty_ends != expected_empty_ends) begin
        report_error($sformatf("expected %0d swath ends, %0d with an empty mask", expected_ends, expected_empty_ends));
      end
    end
    finish_run();
  end

endmodule
