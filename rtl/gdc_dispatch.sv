// ============================================================================
// gdc_dispatch.sv  Golden stream dispatcher to four lane queues
// ============================================================================

module gdc_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             accept_en,

  // Golden stream
  input  logic [63:0]      gold_tdata,
  input  logic [1:0]       gold_tdest,
  input  logic             gold_tlast,
  input  logic             gold_tuser,
  input  logic             gold_tvalid,
  output logic             gold_tready,

  // Lane beats
  output logic [3:0][63:0] beat_data,
  output logic [3:0]       beat_last,
  output logic [3:0]       beat_first,
  output logic [3:0]       beat_valid,
  input  logic [3:0]       beat_ready
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  localparam int Depth = 4;

  logic             gclk;
  logic             any_stored;
  logic             tready_next;
  logic [3:0]       push;
  logic [3:0]       pop;
  logic [3:0]       space_next;
  logic [3:0][1:0]  write_pointer;
  logic [3:0][1:0]  read_pointer;
  logic [3:0][2:0]  count;
  logic [3:0][2:0]  count_next;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  assign any_stored = |beat_valid;

  gdc_clock_gate u_gate (
    .clk         (clk),
    .enable      (gold_tvalid | any_stored | (accept_en ^ gold_tready)),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Lane queues
  // ==========================================================================

  for (genvar l = 0; l < 4; l++) begin : queue

    assign push[l]       = gold_tvalid & gold_tready & (gold_tdest == 2'(l));
    assign pop[l]        = beat_valid[l] & beat_ready[l];
    assign count_next[l] = count[l] + {2'd0, push[l]} - {2'd0, pop[l]};
    assign space_next[l] = count_next[l] != 3'(Depth);

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[l] <= 2'd0;
        read_pointer[l]  <= 2'd0;
        count[l]         <= 3'd0;
      end else begin
        count[l] <= count_next[l];

        if (push[l]) begin
          write_pointer[l] <= write_pointer[l] + 2'd1;
        end

        if (pop[l]) begin
          read_pointer[l] <= read_pointer[l] + 2'd1;
        end
      end
    end

    // Each entry has its own gate, so the entries need no hold multiplexers
    logic [Depth-1:0][65:0] stored;
    logic [65:0]            head;

    for (genvar e = 0; e < Depth; e++) begin : slot

      logic        slot_clock;
      logic [65:0] value;

      gdc_clock_gate u_gate (
        .clk         (gclk),
        .enable      (push[l] & (write_pointer[l] == 2'(e))),
        .test_enable (scan_en),
        .gclk        (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        value <= {gold_tuser, gold_tlast, gold_tdata};
      end

      assign stored[e] = value;

    end

    assign head = stored[read_pointer[l]];

    assign beat_valid[l] = count[l] != 3'd0;
    assign beat_data[l]  = head[63:0];
    assign beat_last[l]  = head[64];
    assign beat_first[l] = head[65];

  end

  // ==========================================================================
  // Stream ready
  // ==========================================================================

  // Ready only when every queue keeps a free entry, because the next beat's
  // destination is not known in advance
  assign tready_next = accept_en & (&space_next);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      gold_tready <= 1'b0;
    end else begin
      gold_tready <= tready_next;
    end
  end

endmodule
