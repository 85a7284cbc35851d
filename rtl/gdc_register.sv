// ============================================================================
// gdc_register.sv  Band registration by sum of absolute differences
// ============================================================================

module gdc_register #(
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [14:0]               win_row,
  input  logic [8:0]                win_beat,
  input  logic                      win_swath_last,
  input  logic                      win_band_first,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                      win_swath_first,
  input  logic                      win_band_close,

  // Last refined offset
  output logic signed [4:0]         offset_x,
  output logic signed [4:0]         offset_y,
  output logic [23:0]               best_sum
);

  // ==========================================================================
  // Sizes and search schedule
  // ==========================================================================

  localparam int COUNT      = SEARCH * SEARCH;
  localparam int DEPTH      = $clog2(COUNT);
  localparam int INDEX_BITS = $clog2(COUNT);
  localparam int SUM_BITS   = 24;

  // The tree is registered after every second level. A fetch reaches
  // sum_plus_q STAGES - 1 steps after it enters the tree, so the x pair is
  // complete after step 2 * STAGES and the y pair two steps later.
  localparam int STAGES          = (DEPTH + 1) / 2;
  localparam int STEP_MINIMUM    = STAGES - 1;
  localparam int STEP_FETCH      = STAGES;
  localparam int STEP_FRACTION_X = 2 * STAGES + 2;
  localparam int STEP_RESULT     = 2 * STAGES + 4;
  localparam int STEPS           = 2 * STAGES + 5;

  function automatic int level_count(int level);
    int count;
    count = COUNT;
    for (int l = 0; l < level; l++) begin
      count = (count + 1) / 2;
    end
    return count;
  endfunction

  logic                           control_enable;
  logic                           control_clk;
  logic                           accumulate_clk;
  logic                           snapshot_clk;
  logic                           search_busy;
  logic                           search_clk;
  logic                           minimum_clk;
  logic                           result_clk;

  logic [COUNT-1:0][9:0]          beat_sum;
  logic [COUNT-1:0][9:0]          beat_sum_q;
  logic                           sums_valid_q;
  logic                           sums_clear_q;
  logic                           sums_close_q;
  logic                           restart_q;
  logic                           restart;
  logic                           band_closed_q;
  logic [SUM_BITS-1:0]            accumulator_q [COUNT];
  logic [COUNT-1:0][SUM_BITS-1:0] snapshot_q;

  logic [STEPS-1:0]               step_q;
  logic                           fetch_forced;
  logic [INDEX_BITS-1:0]          fetch_target;
  logic [SUM_BITS-1:0]            tree_sum;
  logic [INDEX_BITS-1:0]          tree_index;
  logic [SUM_BITS-1:0]            minimum_sum_q;
  logic [INDEX_BITS-1:0]          minimum_index_q;
  logic [INDEX_BITS-1:0]          minimum_row;
  logic [INDEX_BITS-1:0]          minimum_column;
  logic                           edge_x;
  logic                           edge_y;

  logic [SUM_BITS-1:0]            sum_minus_q;
  logic [SUM_BITS-1:0]            sum_plus_q;
  logic [SUM_BITS:0]              difference_q;
  logic [SUM_BITS:0]              curvature_q;
  logic                           slope_negative;
  logic [SUM_BITS-1:0]            slope;
  logic [SUM_BITS+2:0]            slope_times_4;
  logic [SUM_BITS+2:0]            curvature_times_3;
  logic [1:0]                     fraction_size;
  logic signed [2:0]              fraction;
  logic signed [2:0]              fraction_x_q;
  logic signed [2:0]              fraction_y;
  logic signed [4:0]              whole_x;
  logic signed [4:0]              whole_y;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Beat in flight or search running
  assign search_busy    = |step_q;
  assign control_enable = win_valid
                        | sums_valid_q
                        | band_closed_q
                        | search_busy;

  gdc_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  gdc_clock_gate u_gate_accumulate (
    .clk         (clk),
    .enable      (sums_valid_q),
    .test_enable (scan_en),
    .gclk        (accumulate_clk)
  );

  gdc_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (band_closed_q),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  gdc_clock_gate u_gate_search (
    .clk         (clk),
    .enable      (search_busy),
    .test_enable (scan_en),
    .gclk        (search_clk)
  );

  gdc_clock_gate u_gate_minimum (
    .clk         (clk),
    .enable      (step_q[STEP_MINIMUM]),
    .test_enable (scan_en),
    .gclk        (minimum_clk)
  );

  gdc_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (step_q[STEP_RESULT]),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  // ==========================================================================
  // Absolute differences and beat sums
  // ==========================================================================

  // Four differences per offset
  always_comb begin
    for (int dy = 0; dy < SEARCH; dy++) begin
      for (int dx = 0; dx < SEARCH; dx++) begin
        logic [3:0][7:0] difference;
        for (int i = 0; i < 4; i++) begin
          logic [7:0] live;
          logic [7:0] gold;
          live          = win_live[8*i +: 8];
          gold          = win_pix[(dy * WCOLS + dx + i) * 8 +: 8];
          difference[i] = (live > gold) ? live - gold : gold - live;
        end
        beat_sum[dy * SEARCH + dx] = ({2'b0, difference[0]} + {2'b0, difference[1]})
                                   + ({2'b0, difference[2]} + {2'b0, difference[3]});
      end
    end
  end

  // Edge 4 register
  always_ff @(posedge control_clk) begin
    beat_sum_q <= beat_sum;
  end

  // ==========================================================================
  // Band control
  // ==========================================================================

  // restart_q resets high, so the accumulators start from zero even before
  // the first swath clears them.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid_q  <= 1'b0;
      sums_clear_q  <= 1'b0;
      sums_close_q  <= 1'b0;
      restart_q     <= 1'b1;
      band_closed_q <= 1'b0;
      step_q        <= '0;
    end else begin
      sums_valid_q  <= win_valid;
      sums_clear_q  <= win_valid & win_swath_first;
      sums_close_q  <= win_valid & win_band_close;
      if (sums_valid_q) begin
        restart_q <= sums_close_q;
      end
      band_closed_q <= sums_valid_q & sums_close_q;
      step_q        <= {step_q[STEPS-2:0], band_closed_q};
    end
  end

  // ==========================================================================
  // Accumulators and snapshot
  // ==========================================================================

  assign restart = sums_clear_q | restart_q;

  always_ff @(posedge accumulate_clk) begin
    for (int k = 0; k < COUNT; k++) begin
      accumulator_q[k] <= (restart ? '0 : accumulator_q[k]) + SUM_BITS'(beat_sum_q[k]);
    end
  end

  always_ff @(posedge snapshot_clk) begin
    for (int k = 0; k < COUNT; k++) begin
      snapshot_q[k] <= accumulator_q[k];
    end
  end

  // ==========================================================================
  // Minimum tree
  // ==========================================================================

  // Neighbour fetch targets
  always_comb begin
    fetch_forced = |step_q[STEP_FETCH +: 4];
    fetch_target = minimum_index_q - INDEX_BITS'(1);
    if (step_q[STEP_FETCH + 1]) begin
      fetch_target = minimum_index_q + INDEX_BITS'(1);
    end
    if (step_q[STEP_FETCH + 2]) begin
      fetch_target = minimum_index_q - INDEX_BITS'(SEARCH);
    end
    if (step_q[STEP_FETCH + 3]) begin
      fetch_target = minimum_index_q + INDEX_BITS'(SEARCH);
    end
  end

  for (genvar l = 1; l <= DEPTH; l++) begin : g_level
    localparam int INPUTS  = level_count(l - 1);
    localparam int OUTPUTS = level_count(l);

    logic [INPUTS-1:0][SUM_BITS-1:0]    in_sum;
    logic [INPUTS-1:0][INDEX_BITS-1:0]  in_index;
    logic                               in_forced;
    logic [INDEX_BITS-1:0]              in_target;
    logic [OUTPUTS-1:0][SUM_BITS-1:0]   node_sum;
    logic [OUTPUTS-1:0][INDEX_BITS-1:0] node_index;
    logic [OUTPUTS-1:0][SUM_BITS-1:0]   out_sum;
    logic [OUTPUTS-1:0][INDEX_BITS-1:0] out_index;
    // verilator lint_off UNUSEDSIGNAL
    logic                               out_forced;
    logic [INDEX_BITS-1:0]              out_target;
    // verilator lint_on UNUSEDSIGNAL

    // Level inputs
    if (l == 1) begin : g_snapshot
      assign in_sum    = snapshot_q;
      assign in_forced = fetch_forced;
      assign in_target = fetch_target;
      for (genvar k = 0; k < COUNT; k++) begin : g_index
        assign in_index[k] = INDEX_BITS'(k);
      end
    end else begin : g_previous
      assign in_sum    = g_level[l-1].out_sum;
      assign in_index  = g_level[l-1].out_index;
      assign in_forced = g_level[l-1].out_forced;
      assign in_target = g_level[l-1].out_target;
    end

    // A tie keeps the left input, which holds the lower indices, so the
    // first minimum in raster order wins. While fetch_forced is set, the
    // target's bits steer the nodes, and the tree reads the snapshot like a
    // multiplexer. A target past the window edge reads some other sum, which
    // is then ignored.
    always_comb begin
      for (int j = 0; j < OUTPUTS; j++) begin
        node_sum[j]   = in_sum[2*j];
        node_index[j] = in_index[2*j];
        if (2 * j + 1 < INPUTS) begin
          if (in_forced ? in_target[l-1] : (in_sum[2*j+1] < in_sum[2*j])) begin
            node_sum[j]   = in_sum[2*j+1];
            node_index[j] = in_index[2*j+1];
          end
        end
      end
    end

    // Stage register
    if (l % 2 == 0 && l != DEPTH) begin : g_register
      always_ff @(posedge search_clk) begin
        out_sum    <= node_sum;
        out_index  <= node_index;
        out_forced <= in_forced;
        out_target <= in_target;
      end
    end else begin : g_pass
      assign out_sum    = node_sum;
      assign out_index  = node_index;
      assign out_forced = in_forced;
      assign out_target = in_target;
    end
  end

  // Minimum held for the refinement
  assign tree_sum   = g_level[DEPTH].out_sum[0];
  assign tree_index = g_level[DEPTH].out_index[0];

  always_ff @(posedge minimum_clk) begin
    minimum_sum_q   <= tree_sum;
    minimum_index_q <= tree_index;
  end

  assign minimum_row    = minimum_index_q / INDEX_BITS'(SEARCH);
  assign minimum_column = minimum_index_q % INDEX_BITS'(SEARCH);
  assign edge_x         = (minimum_column == '0) || (minimum_column == INDEX_BITS'(SEARCH - 1));
  assign edge_y         = (minimum_row == '0) || (minimum_row == INDEX_BITS'(SEARCH - 1));

  // ==========================================================================
  // Quarter-pixel refinement
  // ==========================================================================

  // Neighbour pair, slope and curvature
  always_ff @(posedge search_clk) begin
    sum_minus_q  <= sum_plus_q;
    sum_plus_q   <= tree_sum;
    difference_q <= {1'b0, sum_minus_q} - {1'b0, sum_plus_q};
    curvature_q  <= {1'b0, sum_minus_q} + {1'b0, sum_plus_q} - {minimum_sum_q, 1'b0};
  end

  // The lower neighbour of the first minimum in raster order is strictly
  // larger than it, so the curvature is never zero and needs no test.
  assign slope_negative    = difference_q[SUM_BITS];
  assign slope             = slope_negative ? SUM_BITS'(-difference_q) : difference_q[SUM_BITS-1:0];
  assign slope_times_4     = {1'b0, slope, 2'b00};
  assign curvature_times_3 = {2'b00, curvature_q} + {1'b0, curvature_q, 1'b0};

  always_comb begin
    fraction_size = 2'd0;
    if (slope_times_4 >= curvature_times_3) begin
      fraction_size = 2'd2;
    end else if (slope_times_4 >= {2'b00, curvature_q}) begin
      fraction_size = 2'd1;
    end
  end

  assign fraction = slope_negative ? -$signed({1'b0, fraction_size})
                                   : $signed({1'b0, fraction_size});

  // Fraction of the x axis
  always_ff @(posedge search_clk) begin
    if (step_q[STEP_FRACTION_X]) begin
      fraction_x_q <= edge_x ? 3'sd0 : fraction;
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  // An axis at the window edge has no fraction, so the sum below never
  // leaves plus or minus 4 * RADIUS and needs no clamp.
  assign fraction_y = edge_y ? 3'sd0 : fraction;
  assign whole_x    = 5'(4 * (int'(minimum_column) - RADIUS));
  assign whole_y    = 5'(4 * (int'(minimum_row) - RADIUS));

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_x <= '0;
      offset_y <= '0;
      best_sum <= '0;
    end else begin
      offset_x <= whole_x + 5'(fraction_x_q);
      offset_y <= whole_y + 5'(fraction_y);
      best_sum <= minimum_sum_q;
    end
  end

endmodule
