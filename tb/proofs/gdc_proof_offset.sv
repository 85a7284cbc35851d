// ============================================================================
// gdc_proof_offset.sv  Registration and compare units, ports free
// ============================================================================

module gdc_proof_offset #(
  parameter  int SEARCH = 5,
  localparam int RADIUS = (SEARCH - 1) / 2,
  localparam int WCOLS  = 4 + 2 * RADIUS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Window bus
  input  logic                      win_valid,
  input  logic [31:0]               win_live,
  input  logic [SEARCH*WCOLS*8-1:0] win_pix,
  input  logic [14:0]               win_row,
  input  logic [8:0]                win_beat,
  input  logic                      win_swath_first,
  input  logic                      win_swath_last,
  input  logic                      win_band_first,
  input  logic                      win_band_close,
  input  logic [3:0][7:0]           threshold,

  // Registration
  output logic signed [4:0]         offset_x,
  output logic signed [4:0]         offset_y,
  output logic [23:0]               best_sum,

  // Compare
  output logic                      rec_valid,
  output logic [63:0]               rec_data,
  output logic                      rec_last,
  output logic signed [4:0]         current_x,
  output logic signed [4:0]         current_y
);

  gdc_register #(
    .SEARCH (SEARCH)
  ) u_register (
    .*
  );

  gdc_compare #(
    .SEARCH (SEARCH)
  ) u_compare (
    .*
  );

endmodule
