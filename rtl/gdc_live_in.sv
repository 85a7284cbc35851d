// ============================================================================
// gdc_live_in.sv  Live swath port register
// ============================================================================

module gdc_live_in (
  input  logic        clk,
  input  logic        rst_n,

  // Live swath port
  input  logic [31:0] live_tdata,
  input  logic        live_tlast,
  input  logic        live_tuser,
  input  logic        live_tvalid,
  output logic        live_tready,

  // Golden buffer
  input  logic        accept_next,
  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_last,
  output logic        beat_first
);

  logic accept;

  assign accept = live_tvalid & live_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_tready <= 1'b0;
      beat_valid  <= 1'b0;
    end else begin
      live_tready <= accept_next;
      beat_valid  <= accept;
    end
  end

  // Held between beats, so that an idle port does not toggle the read side
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data  <= live_tdata;
      beat_last  <= live_tlast;
      beat_first <= live_tuser;
    end
  end

endmodule
