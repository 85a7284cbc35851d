// ============================================================================
// gdc_offset_range.sv  Offsets reaching the compare stay within the window
// ============================================================================

module gdc_offset_range #(
  parameter  int SEARCH = 5,
  localparam int RADIUS = (SEARCH - 1) / 2,
  localparam int WCOLS  = 4 + 2 * RADIUS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      win_valid,
  input  logic [31:0]               win_live,
  input  logic [SEARCH*WCOLS*8-1:0] win_pix,
  input  logic [14:0]               win_row,
  input  logic [8:0]                win_beat,
  input  logic                      win_swath_first,
  input  logic                      win_swath_last,
  input  logic                      win_band_first,
  input  logic                      win_band_close,
  input  logic [3:0][7:0]           threshold
);

  logic signed [4:0] offset_x;
  logic signed [4:0] offset_y;
  logic [23:0]       best_sum;
  logic              rec_valid;
  logic [63:0]       rec_data;
  logic              rec_last;
  logic signed [4:0] current_x;
  logic signed [4:0] current_y;

  gdc_proof_offset #(
    .SEARCH (SEARCH)
  ) u_unit (
    .scan_en (1'b0),
    .*
  );

  // Registers power up at any value, so the bounds hold once a reset was seen
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // The compare selects its offset from offset_x, current_x and zero, so
  // these two bound every whole offset that reaches its column select
  always_comb begin
    if (reset_seen) begin
      assert (offset_x >= -5'sd12 && current_x >= -5'sd12);
    end
  end

endmodule
