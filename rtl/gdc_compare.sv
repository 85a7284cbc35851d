// ============================================================================
// gdc_compare.sv  Bilinear golden shift, threshold and record build
// ============================================================================

module gdc_compare #(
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic                      win_band_close,
  // verilator lint_on UNUSEDSIGNAL

  // Offset of the next band and live-side thresholds
  input  logic signed [4:0]         offset_x,
  input  logic signed [4:0]         offset_y,
  input  logic [3:0][7:0]           threshold,

  // Records
  output logic                      rec_valid,
  output logic [63:0]               rec_data,
  output logic                      rec_last,

  // Offset in use
  output logic signed [4:0]         current_x,
  output logic signed [4:0]         current_y
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  localparam int TAPS = 5;

  logic                       enable;
  logic                       gclk;

  logic                       load_offset;
  logic signed [4:0]          use_x;
  logic signed [4:0]          use_y;
  logic signed [2:0]          whole_x;
  logic signed [2:0]          whole_y;
  logic [1:0]                 fraction_x;
  logic [2:0]                 weight_x;
  logic [1:0][WCOLS-1:0][7:0] tap_row;
  logic [1:0][TAPS-1:0][7:0]  tap_pixel;
  logic [1:0][3:0][9:0]       horizontal;
  logic [3:0][7:0]            golden;
  logic [3:0][8:0]            difference;
  logic [7:0]                 stripe_threshold;
  logic [3:0]                 defect;

  logic [7:4]                 valid_q;
  logic [7:4][14:0]           row_q;
  logic [7:4][8:0]            beat_q;
  logic [7:4]                 last_q;
  logic [6:4]                 first_q;
  logic [5:4][31:0]           live_q;
  logic [1:0]                 fraction_y_q;
  logic [1:0][3:0][9:0]       horizontal_q;
  logic [3:0][7:0]            golden_q;
  logic [7:6][3:0][8:0]       difference_q;
  logic [3:0]                 mask_q;
  logic [3:0][7:0]            threshold_q;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  assign enable = win_valid
                | (|valid_q)
                | rec_valid;

  gdc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Edge 4: offset select and horizontal interpolation
  // ==========================================================================

  // The first beat of a band already uses the new offset, so the offset is
  // taken from the input in that cycle and held for the rest of the band.
  assign load_offset = win_valid & win_band_first;
  assign use_x       = !load_offset ? current_x : (win_swath_first ? 5'sd0 : offset_x);
  assign use_y       = !load_offset ? current_y : (win_swath_first ? 5'sd0 : offset_y);
  assign whole_x     = 3'(use_x >>> 2);
  assign whole_y     = 3'(use_y >>> 2);
  assign fraction_x  = use_x[1:0];
  assign weight_x    = 3'd4 - 3'(fraction_x);

  // Row select. Second taps of weight zero may point past the window, and
  // then read its last row or column.
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      tap_row[t] = win_pix[(SEARCH - 1) * WCOLS * 8 +: WCOLS * 8];
      for (int r = 0; r < SEARCH - 1; r++) begin
        if (RADIUS + int'(whole_y) + t == r) begin
          tap_row[t] = win_pix[r * WCOLS * 8 +: WCOLS * 8];
        end
      end
    end
  end

  // Column select
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int j = 0; j < TAPS; j++) begin
        tap_pixel[t][j] = tap_row[t][WCOLS-1];
        for (int c = 0; c < WCOLS - 1; c++) begin
          if (RADIUS + int'(whole_x) + j == c) begin
            tap_pixel[t][j] = tap_row[t][c];
          end
        end
      end
    end
  end

  // Horizontal taps per pixel
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < 4; i++) begin
        horizontal[t][i] = 10'(tap_pixel[t][i]) * 10'(weight_x)
                         + 10'(tap_pixel[t][i+1]) * 10'(fraction_x);
      end
    end
  end

  // Offset in use
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      current_x <= '0;
      current_y <= '0;
    end else if (load_offset) begin
      current_x <= use_x;
      current_y <= use_y;
    end
  end

  // Edge 4 register
  always_ff @(posedge gclk) begin
    horizontal_q <= horizontal;
    fraction_y_q <= use_y[1:0];
    live_q[4]    <= win_live;
    row_q[4]     <= win_row;
    beat_q[4]    <= win_beat;
    last_q[4]    <= win_swath_last;
    first_q[4]   <= win_swath_first;
  end

  // ==========================================================================
  // Edge 5: vertical interpolation and rounding
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [11:0] vertical;
      vertical  = 12'(horizontal_q[0][i]) * 12'(3'd4 - 3'(fraction_y_q))
                + 12'(horizontal_q[1][i]) * 12'(fraction_y_q);
      golden[i] = 8'((vertical + 12'd8) >> 4);
    end
  end

  // Edge 5 register
  always_ff @(posedge gclk) begin
    golden_q   <= golden;
    live_q[5]  <= live_q[4];
    row_q[5]   <= row_q[4];
    beat_q[5]  <= beat_q[4];
    last_q[5]  <= last_q[4];
    first_q[5] <= first_q[4];
  end

  // ==========================================================================
  // Edge 6: difference
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      difference[i] = {1'b0, live_q[5][8*i +: 8]} - {1'b0, golden_q[i]};
    end
  end

  // Edge 6 register
  always_ff @(posedge gclk) begin
    difference_q[6] <= difference;
    row_q[6]        <= row_q[5];
    beat_q[6]       <= beat_q[5];
    last_q[6]       <= last_q[5];
    first_q[6]      <= first_q[5];
  end

  // ==========================================================================
  // Edge 7: magnitude against the stripe's threshold
  // ==========================================================================

  // The first beat of a swath loads the new thresholds and already uses
  // them, while the beats of the previous swath ahead of it keep the old.
  always_comb begin
    if (valid_q[6] && first_q[6]) begin
      stripe_threshold = threshold[beat_q[6][8:7]];
    end else begin
      stripe_threshold = threshold_q[beat_q[6][8:7]];
    end
    for (int i = 0; i < 4; i++) begin
      logic [8:0] magnitude;
      magnitude = difference_q[6][i][8] ? -difference_q[6][i] : difference_q[6][i];
      defect[i] = magnitude > {1'b0, stripe_threshold};
    end
  end

  // Thresholds of the swath
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_q <= '0;
    end else if (valid_q[6] && first_q[6]) begin
      threshold_q <= threshold;
    end
  end

  // Edge 7 register
  always_ff @(posedge gclk) begin
    mask_q          <= defect;
    difference_q[7] <= difference_q[6];
    row_q[7]        <= row_q[6];
    beat_q[7]       <= beat_q[6];
    last_q[7]       <= last_q[6];
  end

  // ==========================================================================
  // Edge 8: record build
  // ==========================================================================

  always_ff @(posedge gclk) begin
    rec_data <= {row_q[7], beat_q[7], mask_q, difference_q[7][3], difference_q[7][2],
                 difference_q[7][1], difference_q[7][0]};
  end

  // ==========================================================================
  // Beat valid and record flags
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= '0;
      rec_valid <= 1'b0;
      rec_last  <= 1'b0;
    end else begin
      valid_q   <= {valid_q[6:4], win_valid};
      rec_valid <= valid_q[7] & ((|mask_q) | last_q[7]);
      rec_last  <= valid_q[7] & last_q[7];
    end
  end

endmodule
