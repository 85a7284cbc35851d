// ============================================================================
// gdc_defect_out.sv  Defect record queue and stream output
// ============================================================================

module gdc_defect_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Records from the compare stage
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  input  logic        rec_last,

  // Defect stream
  output logic [63:0] defect_tdata,
  output logic        defect_tlast,
  output logic        defect_tvalid,
  input  logic        defect_tready,

  // Room for the records in flight
  output logic        credit
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Fifteen entries behind the output register make the 16 records that
  // credit is sized for.
  localparam int ENTRIES      = 15;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS   = $clog2(ENTRIES + 1);
  localparam int CREDIT_LIMIT = 6;

  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(ENTRIES - 1);

  logic                             enable;
  logic                             gclk;
  logic                             output_enable;
  logic                             output_clk;

  logic                             output_ready;
  logic                             queue_empty;
  logic                             bypass;
  logic                             push;
  logic                             pop;
  logic                             valid_next;
  logic [COUNT_BITS-1:0]            count_next;
  logic [COUNT_BITS:0]              occupancy_next;

  logic [ENTRIES-1:0]               entry_clk;
  logic [2**POINTER_BITS-1:0][64:0] entry_data;
  logic [64:0]                      head;
  logic [POINTER_BITS-1:0]          write_pointer_next;
  logic [POINTER_BITS-1:0]          read_pointer_next;
  logic [POINTER_BITS-1:0]          write_pointer_q;
  logic [POINTER_BITS-1:0]          read_pointer_q;
  logic [COUNT_BITS-1:0]            count_q;
  logic                             room_q;
  logic                             room_after_one_q;

  // ==========================================================================
  // Queue control
  // ==========================================================================

  // The output register is always filled first, so a record that finds it
  // free and the entries empty goes straight to the port.
  assign output_ready = ~defect_tvalid | defect_tready;
  assign queue_empty  = (count_q == '0);
  assign bypass       = rec_valid & output_ready & queue_empty;
  assign push         = rec_valid & ~bypass;
  assign pop          = output_ready & ~queue_empty;
  assign valid_next   = (defect_tvalid & ~defect_tready) | rec_valid | ~queue_empty;

  // Entry count and occupancy after this edge
  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + COUNT_BITS'(1);
    end
    if (pop && !push) begin
      count_next = count_q - COUNT_BITS'(1);
    end
  end

  assign occupancy_next     = {1'b0, count_next} + (COUNT_BITS + 1)'(valid_next);
  assign write_pointer_next = (write_pointer_q == LAST_ENTRY) ? '0 : write_pointer_q + 1'b1;
  assign read_pointer_next  = (read_pointer_q == LAST_ENTRY) ? '0 : read_pointer_q + 1'b1;

  // A record on rec_valid is counted as taken, so that the live port stops
  // while the ten records that can still arrive fit in the queue.
  assign credit = room_q | (room_after_one_q & ~rec_valid);

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  assign enable        = rec_valid | defect_tvalid;
  assign output_enable = output_ready & (rec_valid | ~queue_empty);

  gdc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  gdc_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  // One gate per entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [64:0] data_q;

    gdc_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (push && (write_pointer_q == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data_q <= {rec_last, rec_data};
    end

    assign entry_data[e] = data_q;
  end

  // ==========================================================================
  // Pointers, count and credit
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q  <= '0;
      read_pointer_q   <= '0;
      count_q          <= '0;
      defect_tvalid    <= 1'b0;
      room_q           <= 1'b1;
      room_after_one_q <= 1'b1;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_next;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_next;
      end
      count_q          <= count_next;
      defect_tvalid    <= valid_next;
      room_q           <= occupancy_next < (COUNT_BITS + 1)'(CREDIT_LIMIT);
      room_after_one_q <= occupancy_next <= (COUNT_BITS + 1)'(CREDIT_LIMIT);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // The read pointer never reaches the unused top code. It reads the entry
  // with the top pointer bit clear, which needs no extra gates and gives the
  // netlist a defined value there.
  for (genvar e = ENTRIES; e < 2**POINTER_BITS; e++) begin : g_unused
    assign entry_data[e] = entry_data[e - 2**(POINTER_BITS-1)];
  end

  assign head = entry_data[read_pointer_q];

  // Port register
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      defect_tlast <= 1'b0;
      defect_tdata <= '0;
    end else if (queue_empty) begin
      defect_tlast <= rec_last;
      defect_tdata <= rec_data;
    end else begin
      defect_tlast <= head[64];
      defect_tdata <= head[63:0];
    end
  end

endmodule
