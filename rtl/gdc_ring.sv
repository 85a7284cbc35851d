// ============================================================================
// gdc_ring.sv  Serial register ring on ring_clk
// ============================================================================

module gdc_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_sdi,
  output logic        ring_sdo,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,

  // Configuration handshake
  output logic [51:0] cfg_data,
  output logic        cfg_req,
  input  logic        cfg_ack,

  // Status handshake
  output logic        sts_req,
  input  logic        sts_ack,
  input  logic [51:0] sts_data
);

  logic [51:0] shift_q;
  logic [51:0] data_q;
  logic        cfg_req_q;
  logic        deferred_q;
  logic        sts_req_q;
  logic        ready_q;
  logic        cfg_ack_sync;
  logic        sts_ack_sync;
  logic        cfg_idle;
  logic        sts_idle;
  logic        update;
  logic        capture;
  logic        launch;
  logic        sts_load;

  // ==========================================================================
  // Acknowledge synchronizers
  // ==========================================================================

  gdc_sync #(
    .WIDTH (1)
  ) u_cfg_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  gdc_sync #(
    .WIDTH (1)
  ) u_sts_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (sts_ack),
    .q     (sts_ack_sync)
  );

  // ==========================================================================
  // Commands
  // ==========================================================================

  // Shift wins over update, update over capture
  assign update  = ring_update & ~ring_shift;
  assign capture = ring_capture & ~ring_shift & ~ring_update;

  assign cfg_idle = ~cfg_req_q & ~cfg_ack_sync;
  assign sts_idle = ~sts_req_q & ~sts_ack_sync;
  assign launch   = ready_q & cfg_idle & (update | deferred_q);
  assign sts_load = sts_req_q & sts_ack_sync;

  // ==========================================================================
  // Shift register
  // ==========================================================================

  // The status load overrides a shift in the same cycle. The user waits
  // for the load before shifting, so the two never meet in normal use.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_q <= '0;
    end else if (sts_load) begin
      shift_q <= sts_data;
    end else if (ring_shift) begin
      shift_q <= {ring_sdi, shift_q[51:1]};
    end
  end

  assign ring_sdo = shift_q[0];

  // ==========================================================================
  // Data register
  // ==========================================================================

  // No reset, so a ring reset never changes what the core may be staging
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      data_q <= shift_q;
    end
  end

  assign cfg_data = data_q;

  // ==========================================================================
  // Request flags
  // ==========================================================================

  // An update in the first cycle after ring_rst_n is deferred by one cycle,
  // which keeps the data register still while the ring is in reset. The
  // shift register cannot change in the update cycle, so the same word is
  // sent.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ready_q    <= 1'b0;
      cfg_req_q  <= 1'b0;
      deferred_q <= 1'b0;
      sts_req_q  <= 1'b0;
    end else begin
      ready_q    <= 1'b1;
      cfg_req_q  <= launch | (cfg_req_q & ~cfg_ack_sync);
      deferred_q <= ~(ready_q & cfg_idle) & (update | deferred_q);
      sts_req_q  <= (capture & sts_idle) | (sts_req_q & ~sts_ack_sync);
    end
  end

  assign cfg_req = cfg_req_q;
  assign sts_req = sts_req_q;

endmodule
