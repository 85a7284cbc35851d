// ============================================================================
// gdc_golden_window.sv  Golden read window alignment register
// ============================================================================

module gdc_golden_window #(
  parameter int SEARCH = 5
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Beat or prefetch in its third cycle
  input  logic                                 beat,
  input  logic                                 fetch,
  input  logic                                 first,
  input  logic                                 last,
  input  logic                                 swath_first,
  input  logic                                 swath_last,
  input  logic                                 band_first,
  input  logic                                 band_close,
  input  logic [31:0]                          live,
  input  logic [14:0]                          row,
  input  logic [8:0]                           index,

  // Sources of the fetched words
  input  logic                                 half,
  input  logic [SEARCH-1:0][2:0]               rows,
  input  logic [SEARCH-1:0]                    hit,
  input  logic [31:0]                          forward,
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

  localparam int RADIUS = (SEARCH - 1) / 2;
  localparam int SLOTS  = SEARCH + 1;
  localparam int WCOLS  = SEARCH + 3;

  // ==========================================================================
  // Fetched words
  // ==========================================================================

  logic [SLOTS-1:0][31:0]   slot_word;
  logic [SEARCH-1:0][31:0]  fetched;

  for (genvar s = 0; s < SLOTS; s++) begin : slot
    assign slot_word[s] = half ? gm_rdata[SLOTS + s] : gm_rdata[s];
  end

  // Pending words replace what their macro returned
  always_comb begin
    for (int r = 0; r < SEARCH; r++) begin
      fetched[r] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (rows[r] == 3'(s)) begin
          fetched[r] = fetched[r] | slot_word[s];
        end
      end
      if (hit[r]) begin
        fetched[r] = forward;
      end
    end
  end

  // ==========================================================================
  // Alignment
  // ==========================================================================

  // Each row keeps the newest word it fetched. The columns left of the beat
  // come from the window register itself, four columns further right. At the
  // span's ends the first or last pixel is repeated.
  logic [SEARCH-1:0][31:0]            held;
  logic [SEARCH-1:0][WCOLS-1:0][7:0]  window;
  logic [SEARCH-1:0][WCOLS-1:0][7:0]  window_q;

  always_comb begin
    for (int r = 0; r < SEARCH; r++) begin
      for (int c = 0; c < RADIUS; c++) begin
        window[r][c] = first ? held[r][7:0] : window_q[r][c + 4];
      end
      for (int c = 0; c < 4; c++) begin
        window[r][RADIUS + c] = held[r][8*c +: 8];
      end
      for (int c = 0; c < RADIUS; c++) begin
        window[r][RADIUS + 4 + c] = last ? held[r][31:24] : fetched[r][8*c +: 8];
      end
    end
  end

  logic window_clk;
  logic held_clk;

  gdc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (beat),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  gdc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= fetched;
  end

  always_ff @(posedge window_clk) begin
    window_q        <= window;
    win_live        <= live;
    win_row         <= row;
    win_beat        <= index;
    win_swath_first <= swath_first;
    win_swath_last  <= swath_last;
    win_band_first  <= band_first;
    win_band_close  <= band_close;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= beat;
    end
  end

  assign win_pix = window_q;

endmodule
