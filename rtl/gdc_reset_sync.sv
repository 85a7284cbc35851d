// ============================================================================
// gdc_reset_sync.sv  Reset synchronizer with scan bypass
// ============================================================================

module gdc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  // Asserted at once, released after two clk edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Scan takes the reset straight from the pin so that it is controllable
  assign rst_n_out = scan_mode ? rst_n : sync_q;

endmodule
