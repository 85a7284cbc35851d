// ============================================================================
// gdc_config.sv  Core-side configuration copies and status
// ============================================================================

module gdc_config (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sts_rst_n,
  input  logic              scan_en,

  // Ring handshakes
  input  logic              cfg_req,
  input  logic [51:0]       cfg_data,
  output logic              cfg_ack,
  input  logic              sts_req,
  output logic              sts_ack,
  output logic [51:0]       sts_data,

  // Golden side
  input  logic              gold_take,
  output logic [3:0]        gold_enable,
  output logic [14:0]       gold_height,

  // Live side
  input  logic              live_take,
  output logic [3:0]        live_enable,
  output logic [14:0]       live_height,
  output logic [3:0][7:0]   live_threshold,

  // Status sources
  input  logic signed [4:0] offset_x,
  input  logic signed [4:0] offset_y,
  input  logic [23:0]       best_sum,
  input  logic              gold_framing_error,
  input  logic              live_framing_error
);

  // ==========================================================================
  // Fields and reset values
  // ==========================================================================

  localparam logic [7:0]  THRESHOLD_RESET = 8'd16;
  localparam logic [3:0]  ENABLE_RESET    = 4'b1111;
  localparam logic [14:0] HEIGHT_RESET    = 15'd64;
  localparam logic [14:0] HEIGHT_MIN      = 15'd8;

  logic             cfg_req_sync;
  logic             sts_req_sync;
  logic             cfg_ack_q;
  logic             sts_ack_q;
  logic             stage;
  logic             cfg_release;
  logic             capture;
  logic             sts_release;
  logic             live_load;
  logic             enable;
  logic             gclk;

  logic [3:0][7:0]  data_threshold;
  logic [3:0]       data_enable;
  logic [14:0]      data_height;
  logic             data_clear;
  logic             mask_valid;
  logic             height_valid;

  logic [3:0][7:0]  staged_threshold_q;
  logic [3:0]       staged_enable_q;
  logic [14:0]      staged_height_q;
  logic [3:0][7:0]  gold_threshold_q;
  logic [3:0]       gold_enable_q;
  logic [14:0]      gold_height_q;
  logic [3:0][7:0]  live_threshold_q;
  logic [3:0]       live_enable_q;
  logic [14:0]      live_height_q;
  logic             live_stale_q;
  logic             pending_q;
  logic             gold_framing_q;
  logic             live_framing_q;
  logic             config_error_q;
  logic [37:0]      status_q;

  assign data_threshold = cfg_data[31:0];
  assign data_enable    = cfg_data[35:32];
  assign data_height    = cfg_data[50:36];
  assign data_clear     = cfg_data[51];

  // ==========================================================================
  // Request synchronizers
  // ==========================================================================

  gdc_sync #(
    .WIDTH (1)
  ) u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  // The status handshake is reset with the ring, not with the core, so that
  // a core reset leaves an acknowledge that the ring may still act on
  gdc_sync #(
    .WIDTH (1)
  ) u_sts_req_sync (
    .clk   (clk),
    .rst_n (sts_rst_n),
    .d     (sts_req),
    .q     (sts_req_sync)
  );

  // ==========================================================================
  // Handshake events and clock gate
  // ==========================================================================

  // cfg_data is stable from the request until the acknowledge is seen
  assign stage       = cfg_req_sync & ~cfg_ack_q;
  assign cfg_release = ~cfg_req_sync & cfg_ack_q;
  assign capture     = sts_req_sync & ~sts_ack_q & rst_n;
  assign sts_release = ~sts_req_sync & sts_ack_q;

  // The live copy reloads only when the golden copy has changed since, so
  // a take held high between swaths leaves the gate shut.
  assign live_load = live_take & live_stale_q;

  assign enable = stage
                | cfg_release
                | capture
                | sts_release
                | gold_take
                | live_load
                | gold_framing_error
                | live_framing_error;

  gdc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Configuration checks
  // ==========================================================================

  // Non-zero and contiguous
  always_comb begin
    case (data_enable)
      4'b0001,
      4'b0010,
      4'b0100,
      4'b1000,
      4'b0011,
      4'b0110,
      4'b1100,
      4'b0111,
      4'b1110,
      4'b1111: mask_valid = 1'b1;
      default: mask_valid = 1'b0;
    endcase
  end

  assign height_valid = data_height >= HEIGHT_MIN;

  // ==========================================================================
  // Acknowledges
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack_q <= 1'b0;
    end else begin
      cfg_ack_q <= cfg_req_sync;
    end
  end

  // The status acknowledge rises only with a capture, which waits for the
  // core to leave reset, and falls with the request. A request that was
  // acknowledged before a core reset is therefore not captured again, and
  // the word that the ring loads stays as it was
  always_ff @(posedge gclk or negedge sts_rst_n) begin
    if (!sts_rst_n) begin
      sts_ack_q <= 1'b0;
    end else begin
      sts_ack_q <= capture | (sts_ack_q & sts_req_sync);
    end
  end

  assign cfg_ack = cfg_ack_q;
  assign sts_ack = sts_ack_q;

  // ==========================================================================
  // Staged, golden-side and live-side copies
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      staged_threshold_q <= {4{THRESHOLD_RESET}};
      staged_enable_q    <= ENABLE_RESET;
      staged_height_q    <= HEIGHT_RESET;
    end else if (stage) begin
      staged_threshold_q <= data_threshold;
      staged_enable_q    <= mask_valid ? data_enable : ENABLE_RESET;
      staged_height_q    <= height_valid ? data_height : HEIGHT_MIN;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      gold_threshold_q <= {4{THRESHOLD_RESET}};
      gold_enable_q    <= ENABLE_RESET;
      gold_height_q    <= HEIGHT_RESET;
    end else if (gold_take) begin
      gold_threshold_q <= staged_threshold_q;
      gold_enable_q    <= staged_enable_q;
      gold_height_q    <= staged_height_q;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      live_threshold_q <= {4{THRESHOLD_RESET}};
      live_enable_q    <= ENABLE_RESET;
      live_height_q    <= HEIGHT_RESET;
    end else if (live_load) begin
      live_threshold_q <= gold_threshold_q;
      live_enable_q    <= gold_enable_q;
      live_height_q    <= gold_height_q;
    end
  end

  // Staged and not yet taken, golden copy newer than the live copy
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q    <= 1'b0;
      live_stale_q <= 1'b0;
    end else begin
      pending_q    <= stage | (pending_q & ~gold_take);
      live_stale_q <= gold_take | (live_stale_q & ~live_take);
    end
  end

  assign gold_enable    = gold_enable_q;
  assign gold_height    = gold_height_q;
  assign live_enable    = live_enable_q;
  assign live_height    = live_height_q;
  assign live_threshold = live_threshold_q;

  // ==========================================================================
  // Sticky errors
  // ==========================================================================

  // A clear takes the old errors only, so an event in the same cycle and
  // a faulty configuration that carries the clear are both kept. A height
  // below the minimum is legal and taken as the minimum, so only the lane
  // mask sets CONFIG.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      gold_framing_q <= 1'b0;
      live_framing_q <= 1'b0;
      config_error_q <= 1'b0;
    end else begin
      gold_framing_q <= (gold_framing_q & ~(stage & data_clear)) | gold_framing_error;
      live_framing_q <= (live_framing_q & ~(stage & data_clear)) | live_framing_error;
      config_error_q <= (config_error_q & ~(stage & data_clear))
                      | (stage & ~mask_valid);
    end
  end

  // ==========================================================================
  // Status register
  // ==========================================================================

  // Held while sts_ack is high, which qualifies the crossing to the ring.
  // Neither reset changes it
  always_ff @(posedge gclk) begin
    if (capture) begin
      status_q <= {pending_q,
                   config_error_q,
                   live_framing_q,
                   gold_framing_q,
                   best_sum,
                   offset_y,
                   offset_x};
    end
  end

  assign sts_data = {14'd0, status_q};

endmodule
