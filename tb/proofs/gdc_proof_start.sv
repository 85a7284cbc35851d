// ============================================================================
// gdc_proof_start.sv  Reset synchronizer and golden unit, ports free
// ============================================================================

module gdc_proof_start #(
  parameter int SEARCH = 5
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_mode,
  input  logic                                 scan_en,
  input  logic                                 bist_start,
  input  logic                                 bist_active,
  output logic                                 core_rst_n,

  // Lanes
  input  logic [3:0][31:0]                     word_data,
  input  logic [3:0][6:0]                      word_index,
  input  logic [3:0]                           word_valid,
  output logic [3:0]                           word_ready,
  input  logic [3:0]                           row_done,
  output logic [3:0]                           row_start,
  output logic                                 row_first,
  input  logic                                 first_row_waiting,

  // Configuration
  output logic                                 gold_take,
  input  logic [3:0]                           gold_enable,
  input  logic [14:0]                          gold_height,
  output logic                                 live_take,
  input  logic [3:0]                           live_enable,
  input  logic [14:0]                          live_height,

  // Live port
  input  logic                                 live_beat_valid,
  input  logic [31:0]                          live_beat_data,
  input  logic                                 live_beat_last,
  input  logic                                 live_beat_first,
  output logic                                 live_accept_next,
  input  logic                                 defect_credit,
  output logic                                 live_framing_error,

  // Golden macros
  output logic [2*(SEARCH+1)-1:0]              gm_men,
  output logic [2*(SEARCH+1)-1:0]              gm_wen,
  output logic [2*(SEARCH+1)-1:0][7:0]         gm_addr,
  output logic [2*(SEARCH+1)-1:0][31:0]        gm_din,
  input  logic [2*(SEARCH+1)-1:0][31:0]        gm_rdata,

  // Window bus
  output logic                                 win_valid,
  output logic [31:0]                          win_live,
  output logic [SEARCH*(SEARCH+3)*8-1:0]       win_pix,
  output logic [14:0]                          win_row,
  output logic [8:0]                           win_beat,
  output logic                                 win_swath_first,
  output logic                                 win_swath_last,
  output logic                                 win_band_first,
  output logic                                 win_band_close
);

  gdc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  gdc_golden #(
    .SEARCH (SEARCH)
  ) u_golden (
    .rst_n (core_rst_n),
    .*
  );

endmodule
