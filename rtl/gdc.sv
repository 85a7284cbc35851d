// ============================================================================
// gdc.sv  Golden-die comparator top level
// ============================================================================

module gdc #(
  parameter int SEARCH = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  // Golden stream
  input  logic [63:0] gold_tdata,
  input  logic [1:0]  gold_tdest,
  input  logic        gold_tlast,
  input  logic        gold_tuser,
  input  logic        gold_tvalid,
  output logic        gold_tready,

  // Live swath
  input  logic [31:0] live_tdata,
  input  logic        live_tlast,
  input  logic        live_tuser,
  input  logic        live_tvalid,
  output logic        live_tready,

  // Defect records
  output logic [63:0] defect_tdata,
  output logic        defect_tlast,
  output logic        defect_tvalid,
  input  logic        defect_tready,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_sdi,
  output logic        ring_sdo,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,

  // Test access port
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  // Scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int RADIUS = (SEARCH - 1) / 2;
  localparam int WCOLS  = 4 + 2 * RADIUS;
  localparam int SLOTS  = SEARCH + 1;
  localparam int GOLD   = 2 * SLOTS;
  localparam int MACROS = 4 + GOLD;
  localparam int WBITS  = SEARCH * WCOLS * 8;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic core_rst_n;

  gdc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // The ring reset, released on clk for the core's side of the status
  // handshake
  logic sts_rst_n;

  gdc_reset_sync u_ring_reset_sync (
    .clk       (clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (sts_rst_n)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Dispatcher to lanes
  logic [3:0][63:0]     beat_data;
  logic [3:0]           beat_last;
  logic [3:0]           beat_first;
  logic [3:0]           beat_valid;
  logic [3:0]           beat_ready;

  // Lanes to golden buffer
  logic [3:0][31:0]     word_data;
  logic [3:0][6:0]      word_index;
  logic [3:0]           word_valid;
  logic [3:0]           word_ready;
  logic [3:0]           row_done;
  logic [3:0]           row_start;
  logic                 row_first;
  logic [3:0]           lane_framing_error;
  logic                 gold_framing_error;

  // Line memories
  logic [3:0]           lm_men;
  logic [3:0]           lm_wen;
  logic [3:0][7:0]      lm_addr;
  logic [3:0][15:0]     lm_din;
  logic [3:0][15:0]     lm_rdata;

  // Golden memories
  logic [GOLD-1:0]      gm_men;
  logic [GOLD-1:0]      gm_wen;
  logic [GOLD-1:0][7:0] gm_addr;
  logic [GOLD-1:0][31:0] gm_din;
  logic [GOLD-1:0][31:0] gm_rdata;

  // Configuration copies
  logic                 gold_take;
  logic [3:0]           gold_enable;
  logic [14:0]          gold_height;
  logic                 live_take;
  logic [3:0]           live_enable;
  logic [14:0]          live_height;
  logic [3:0][7:0]      live_threshold;

  // Live port
  logic                 live_accept_next;
  logic                 live_beat_valid;
  logic [31:0]          live_beat_data;
  logic                 live_beat_last;
  logic                 live_beat_first;
  logic                 live_framing_error;
  logic                 defect_credit;

  // Window bus
  logic                 win_valid;
  logic [31:0]          win_live;
  logic [WBITS-1:0]     win_pix;
  logic [14:0]          win_row;
  logic [8:0]           win_beat;
  logic                 win_swath_first;
  logic                 win_swath_last;
  logic                 win_band_first;
  logic                 win_band_close;

  // Registration and compare
  logic signed [4:0]    offset_x;
  logic signed [4:0]    offset_y;
  logic [23:0]          best_sum;
  logic signed [4:0]    current_x;
  logic signed [4:0]    current_y;
  logic                 rec_valid;
  logic [63:0]          rec_data;
  logic                 rec_last;

  // Ring to core
  logic [51:0]          cfg_data;
  logic                 cfg_req;
  logic                 cfg_ack;
  logic                 sts_req;
  logic                 sts_ack;
  logic [51:0]          sts_data;

  // Test
  logic                 mbist_run;
  logic                 mbist_done;
  logic [15:0]          mbist_fail;
  logic                 bist_start;
  logic                 bist_en;
  logic [15:0]          bist_men;
  logic                 bist_wen;
  logic [7:0]           bist_addr;
  logic                 bist_bg;
  logic                 bist_check;
  logic                 bist_check_bg;
  logic [15:0]          collar_fail;

  // ==========================================================================
  // Golden path
  // ==========================================================================

  gdc_dispatch u_dispatch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .accept_en   (~(bist_en | bist_start)),
    .gold_tdata  (gold_tdata),
    .gold_tdest  (gold_tdest),
    .gold_tlast  (gold_tlast),
    .gold_tuser  (gold_tuser),
    .gold_tvalid (gold_tvalid),
    .gold_tready (gold_tready),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .beat_first  (beat_first),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready)
  );

  for (genvar l = 0; l < 4; l++) begin : lane

    logic [15:0] line_bist_din;

    gdc_lane #(
      .LANE (l)
    ) u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .enable        (gold_enable[l]),
      .beat_data     (beat_data[l]),
      .beat_last     (beat_last[l]),
      .beat_first    (beat_first[l]),
      .beat_valid    (beat_valid[l]),
      .beat_ready    (beat_ready[l]),
      .row_start     (row_start[l]),
      .row_first     (row_first),
      .row_done      (row_done[l]),
      .word_data     (word_data[l]),
      .word_index    (word_index[l]),
      .word_valid    (word_valid[l]),
      .word_ready    (word_ready[l]),
      .framing_error (lane_framing_error[l]),
      .lm_men        (lm_men[l]),
      .lm_wen        (lm_wen[l]),
      .lm_addr       (lm_addr[l]),
      .lm_din        (lm_din[l]),
      .lm_rdata      (lm_rdata[l])
    );

    gdc_sram_256x16 u_mem (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .men       (lm_men[l]),
      .wen       (lm_wen[l]),
      .addr      (lm_addr[l]),
      .din       (lm_din[l]),
      .rdata     (lm_rdata[l]),
      .bist_en   (bist_en),
      .bist_men  (bist_men[l]),
      .bist_wen  (bist_wen),
      .bist_addr (bist_addr),
      .bist_din  (line_bist_din)
    );

    gdc_mbist_collar #(
      .WIDTH (16)
    ) u_collar (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .select   (bist_men[l]),
      .bist_bg  (bist_bg),
      .bist_din (line_bist_din),
      .check    (bist_check),
      .check_bg (bist_check_bg),
      .rdata    (lm_rdata[l]),
      .clear    (~bist_en),
      .fail     (collar_fail[l])
    );

  end

  assign gold_framing_error = |lane_framing_error;

  // ==========================================================================
  // Golden buffer
  // ==========================================================================

  gdc_golden #(
    .SEARCH (SEARCH)
  ) u_golden (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .bist_start         (bist_start),
    .bist_active        (bist_en),
    .first_row_waiting  (|(beat_valid & beat_first)),
    .word_data          (word_data),
    .word_index         (word_index),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .row_done           (row_done),
    .row_start          (row_start),
    .row_first          (row_first),
    .gold_take          (gold_take),
    .gold_enable        (gold_enable),
    .gold_height        (gold_height),
    .live_take          (live_take),
    .live_enable        (live_enable),
    .live_height        (live_height),
    .live_beat_valid    (live_beat_valid),
    .live_beat_data     (live_beat_data),
    .live_beat_last     (live_beat_last),
    .live_beat_first    (live_beat_first),
    .live_accept_next   (live_accept_next),
    .defect_credit      (defect_credit),
    .live_framing_error (live_framing_error),
    .gm_men             (gm_men),
    .gm_wen             (gm_wen),
    .gm_addr            (gm_addr),
    .gm_din             (gm_din),
    .gm_rdata           (gm_rdata),
    .win_valid          (win_valid),
    .win_live           (win_live),
    .win_pix            (win_pix),
    .win_row            (win_row),
    .win_beat           (win_beat),
    .win_swath_first    (win_swath_first),
    .win_swath_last     (win_swath_last),
    .win_band_first     (win_band_first),
    .win_band_close     (win_band_close)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : slot

    logic [31:0] gold_a_bist_din;
    logic [31:0] gold_b_bist_din;

    gdc_sram_256x32 u_gold_a (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .men       (gm_men[s]),
      .wen       (gm_wen[s]),
      .addr      (gm_addr[s]),
      .din       (gm_din[s]),
      .rdata     (gm_rdata[s]),
      .bist_en   (bist_en),
      .bist_men  (bist_men[4 + s]),
      .bist_wen  (bist_wen),
      .bist_addr (bist_addr),
      .bist_din  (gold_a_bist_din)
    );

    gdc_mbist_collar #(
      .WIDTH (32)
    ) u_collar_a (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .select   (bist_men[4 + s]),
      .bist_bg  (bist_bg),
      .bist_din (gold_a_bist_din),
      .check    (bist_check),
      .check_bg (bist_check_bg),
      .rdata    (gm_rdata[s]),
      .clear    (~bist_en),
      .fail     (collar_fail[4 + s])
    );

    gdc_sram_256x32 u_gold_b (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .men       (gm_men[SLOTS + s]),
      .wen       (gm_wen[SLOTS + s]),
      .addr      (gm_addr[SLOTS + s]),
      .din       (gm_din[SLOTS + s]),
      .rdata     (gm_rdata[SLOTS + s]),
      .bist_en   (bist_en),
      .bist_men  (bist_men[4 + SLOTS + s]),
      .bist_wen  (bist_wen),
      .bist_addr (bist_addr),
      .bist_din  (gold_b_bist_din)
    );

    gdc_mbist_collar #(
      .WIDTH (32)
    ) u_collar_b (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .select   (bist_men[4 + SLOTS + s]),
      .bist_bg  (bist_bg),
      .bist_din (gold_b_bist_din),
      .check    (bist_check),
      .check_bg (bist_check_bg),
      .rdata    (gm_rdata[SLOTS + s]),
      .clear    (~bist_en),
      .fail     (collar_fail[4 + SLOTS + s])
    );

  end

  // Collar slots that a smaller search window leaves empty
  if (MACROS < 16) begin : unused_collars
    assign collar_fail[15:MACROS] = '0;
  end

  // ==========================================================================
  // Live path
  // ==========================================================================

  gdc_live_in u_live_in (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .live_tdata  (live_tdata),
    .live_tlast  (live_tlast),
    .live_tuser  (live_tuser),
    .live_tvalid (live_tvalid),
    .live_tready (live_tready),
    .accept_next (live_accept_next),
    .beat_valid  (live_beat_valid),
    .beat_data   (live_beat_data),
    .beat_last   (live_beat_last),
    .beat_first  (live_beat_first)
  );

  gdc_register #(
    .SEARCH (SEARCH)
  ) u_register (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .win_valid       (win_valid),
    .win_live        (win_live),
    .win_pix         (win_pix),
    .win_row         (win_row),
    .win_beat        (win_beat),
    .win_swath_first (win_swath_first),
    .win_swath_last  (win_swath_last),
    .win_band_first  (win_band_first),
    .win_band_close  (win_band_close),
    .offset_x        (offset_x),
    .offset_y        (offset_y),
    .best_sum        (best_sum)
  );

  gdc_compare #(
    .SEARCH (SEARCH)
  ) u_compare (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .win_valid       (win_valid),
    .win_live        (win_live),
    .win_pix         (win_pix),
    .win_row         (win_row),
    .win_beat        (win_beat),
    .win_swath_first (win_swath_first),
    .win_swath_last  (win_swath_last),
    .win_band_first  (win_band_first),
    .win_band_close  (win_band_close),
    .offset_x        (offset_x),
    .offset_y        (offset_y),
    .threshold       (live_threshold),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_last        (rec_last),
    .current_x       (current_x),
    .current_y       (current_y)
  );

  gdc_defect_out u_defect_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .defect_tdata  (defect_tdata),
    .defect_tlast  (defect_tlast),
    .defect_tvalid (defect_tvalid),
    .defect_tready (defect_tready),
    .credit        (defect_credit)
  );

  // ==========================================================================
  // Register ring and configuration
  // ==========================================================================

  gdc_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_sdi     (ring_sdi),
    .ring_sdo     (ring_sdo),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .cfg_data     (cfg_data),
    .cfg_req      (cfg_req),
    .cfg_ack      (cfg_ack),
    .sts_req      (sts_req),
    .sts_ack      (sts_ack),
    .sts_data     (sts_data)
  );

  gdc_config u_config (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .sts_rst_n          (sts_rst_n),
    .scan_en            (scan_en),
    .cfg_req            (cfg_req),
    .cfg_data           (cfg_data),
    .cfg_ack            (cfg_ack),
    .sts_req            (sts_req),
    .sts_ack            (sts_ack),
    .sts_data           (sts_data),
    .gold_take          (gold_take),
    .gold_enable        (gold_enable),
    .gold_height        (gold_height),
    .live_take          (live_take),
    .live_enable        (live_enable),
    .live_height        (live_height),
    .live_threshold     (live_threshold),
    .offset_x           (current_x),
    .offset_y           (current_y),
    .best_sum           (best_sum),
    .gold_framing_error (gold_framing_error),
    .live_framing_error (live_framing_error)
  );

  // ==========================================================================
  // Test access port and memory BIST
  // ==========================================================================

  gdc_tap u_tap (
    .tap_tck    (tap_tck),
    .tap_trst_n (tap_trst_n),
    .core_rst_n (rst_n),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .mbist_run  (mbist_run),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  gdc_mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .run         (mbist_run),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .bist_start  (bist_start),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr),
    .bist_bg     (bist_bg),
    .check       (bist_check),
    .check_bg    (bist_check_bg),
    .collar_fail (collar_fail)
  );

endmodule
