// ============================================================================
// gdc_golden_queue.sv  Pending golden writes for one buffer half
// ============================================================================

module gdc_golden_queue #(
  parameter int SLOTS = 6,
  parameter int ROWS  = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  hold,

  // Lanes of this half
  input  logic [1:0][31:0]      word_data,
  input  logic [1:0][6:0]       word_index,
  input  logic [1:0]            word_valid,
  output logic [1:0]            word_ready,
  input  logic [1:0][6:0]       next_index,
  input  logic [1:0][2:0]       write_slot,

  // Reads of this half
  input  logic                  read_event,
  input  logic [SLOTS-1:0]      read_mask,
  input  logic [7:0]            read_address,

  // Macros of this half
  output logic [SLOTS-1:0]      macro_enable,
  output logic [SLOTS-1:0]      macro_write,
  output logic [SLOTS-1:0][7:0] macro_address,
  output logic [31:0]           macro_data,

  // Forwarding
  input  logic                  forward_check,
  input  logic [7:0]            forward_address,
  input  logic [ROWS-1:0][2:0]  forward_slot,
  output logic [ROWS-1:0]       forward_hit,
  output logic [31:0]           forward_data,
  output logic                  crowded
);

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Each lane owns four entries, so an entry has one source and the two
  // lanes never share an address.
  logic [1:0][3:0]           valid;
  logic [1:0][3:0][2:0]      entry_slot;
  logic [1:0][3:0][6:0]      entry_index;
  logic [1:0][3:0][3:0]      older;
  logic                      turn;
  logic                      busy;
  logic                      gclk;

  logic [1:0]                accepted;
  logic [1:0]                column_pending;
  logic [1:0]                slot_waiting;
  logic [1:0][3:0]           allocate;
  logic [1:0][3:0]           fill;
  logic [1:0][3:0]           staying;
  logic [1:0][3:0]           remove;

  assign busy = |valid;

  // A lane waits while its next word's column is still pending from an
  // older row, so that a read address matches at most one entry.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      column_pending[x] = 1'b0;
      for (int e = 0; e < 4; e++) begin
        if (valid[x][e] && entry_index[x][e] == next_index[x]) begin
          column_pending[x] = 1'b1;
        end
      end
      word_ready[x] = ~hold & ~&valid[x] & ~column_pending[x];
      accepted[x]   = word_valid[x] & word_ready[x];
    end
  end

  gdc_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | |word_valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Free entry and pending words of the write row
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      allocate[x] = '0;
      for (int e = 3; e >= 0; e--) begin
        if (!valid[x][e]) begin
          allocate[x] = '0;
          allocate[x][e] = 1'b1;
        end
      end
      slot_waiting[x] = 1'b0;
      for (int e = 0; e < 4; e++) begin
        if (valid[x][e] && entry_slot[x][e] == write_slot[x]) begin
          slot_waiting[x] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Write plans
  // ==========================================================================

  // Both outcomes are worked out from registers, one for a cycle without a
  // read and one with the fetch mask, so that the live port register only
  // drives the final select on the way to the macro pins.
  logic [1:0][7:0]           plan_read;
  logic [1:0][1:0][3:0]      drainable;
  logic [1:0][1:0][3:0]      oldest;
  logic [1:0][1:0]           can_drain;
  logic [1:0][1:0]           eligible;
  logic [1:0][1:0]           direct;
  logic [1:0]                drain;
  logic [1:0]                drain_lane;
  logic [1:0][1:0][3:0]      pop;
  logic [1:0][SLOTS-1:0]     plan_write;
  logic [1:0][6:0]           pop_index;
  logic [1:0][7:0]           write_address;
  logic [1:0][3:0][31:0]     data;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      plan_read[p] = (p == 1) ? 8'(read_mask) : '0;

      // Oldest entry of each lane whose macro is free
      for (int x = 0; x < 2; x++) begin
        for (int e = 0; e < 4; e++) begin
          drainable[p][x][e] = valid[x][e] & ~plan_read[p][entry_slot[x][e]];
        end
        for (int e = 0; e < 4; e++) begin
          oldest[p][x][e] = drainable[p][x][e];
          for (int k = 0; k < 4; k++) begin
            if (k != e && drainable[p][x][k] && older[x][k][e]) begin
              oldest[p][x][e] = 1'b0;
            end
          end
        end
        can_drain[p][x] = |drainable[p][x];
        eligible[p][x]  = accepted[x] & ~plan_read[p][write_slot[x]] & ~slot_waiting[x];
      end

      // Lane words first, then the queue
      direct[p][0]  = eligible[p][0];
      direct[p][1]  = eligible[p][1] & ~eligible[p][0];
      drain[p]      = ~hold & ~|direct[p] & |can_drain[p];
      drain_lane[p] = can_drain[p][0] & can_drain[p][1] ? turn : can_drain[p][1];

      for (int x = 0; x < 2; x++) begin
        pop[p][x] = (drain[p] && drain_lane[p] == 1'(x)) ? oldest[p][x] : '0;
      end

      // Address written under this plan
      pop_index[p] = '0;
      for (int x = 0; x < 2; x++) begin
        for (int e = 0; e < 4; e++) begin
          if (pop[p][x][e]) begin
            pop_index[p] = pop_index[p] | entry_index[x][e];
          end
        end
      end
      if (direct[p][1]) begin
        write_address[p] = {1'b1, word_index[1]};
      end else if (direct[p][0]) begin
        write_address[p] = {1'b0, word_index[0]};
      end else begin
        write_address[p] = {drain_lane[p], pop_index[p]};
      end

      // Macro written under this plan
      plan_write[p] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        for (int x = 0; x < 2; x++) begin
          if (direct[p][x] && write_slot[x] == 3'(s)) begin
            plan_write[p][s] = 1'b1;
          end
        end
        for (int x = 0; x < 2; x++) begin
          for (int e = 0; e < 4; e++) begin
            if (pop[p][x][e] && entry_slot[x][e] == 3'(s)) begin
              plan_write[p][s] = 1'b1;
            end
          end
        end
      end
    end
  end

  // Every entry of one lane kept out by the next read. The live port is held
  // off then, so that reads of a row that is still being filled leave its
  // macro free for the lanes. Words of a lane's next row drain past the read
  // and do not count, so the last words of a row can wait in the queue
  // through the first live row that reads them.
  always_comb begin
    crowded = 1'b0;
    for (int x = 0; x < 2; x++) begin
      if (&(valid[x] & ~drainable[1][x])) begin
        crowded = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Macro ports
  // ==========================================================================

  logic [SLOTS-1:0]          read_now;
  logic [1:0]                direct_now;
  logic [1:0][3:0]           pop_now;
  logic                      drain_lane_now;

  assign read_now       = read_event ? read_mask : '0;
  assign direct_now     = read_event ? direct[1] : direct[0];
  assign pop_now        = read_event ? pop[1] : pop[0];
  assign drain_lane_now = read_event ? drain_lane[1] : drain_lane[0];
  assign macro_write    = read_event ? plan_write[1] : plan_write[0];
  assign macro_enable   = read_now | macro_write;

  // Data written, from the entry or word that the plan chose
  logic [31:0]               pop_data;

  always_comb begin
    pop_data = '0;
    for (int x = 0; x < 2; x++) begin
      for (int e = 0; e < 4; e++) begin
        if (pop_now[x][e]) begin
          pop_data = pop_data | data[x][e];
        end
      end
    end
    if (direct_now[1]) begin
      macro_data = word_data[1];
    end else if (direct_now[0]) begin
      macro_data = word_data[0];
    end else begin
      macro_data = pop_data;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : port
    logic [7:0] address_read;
    assign address_read     = read_mask[s] ? read_address : write_address[1];
    assign macro_address[s] = read_event ? address_read : write_address[0];
  end

  // A single-port macro never takes a read and a write together
  always_comb begin
    assert (!(|(read_now & macro_write)));
  end

  // ==========================================================================
  // Queue state
  // ==========================================================================

  for (genvar x = 0; x < 2; x++) begin : lane
    assign remove[x]  = pop_now[x];
    assign fill[x]    = (accepted[x] & ~direct_now[x]) ? allocate[x] : '0;
    assign staying[x] = valid[x] & ~remove[x];
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      older <= '0;
      turn  <= 1'b0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        valid[x] <= (valid[x] & ~remove[x]) | fill[x];
        for (int e = 0; e < 4; e++) begin
          if (fill[x][e]) begin
            for (int k = 0; k < 4; k++) begin
              older[x][k][e] <= (k != e) & staying[x][k];
              older[x][e][k] <= 1'b0;
            end
          end
        end
      end
      if (|remove) begin
        turn <= ~drain_lane_now;
      end
    end
  end

  // Storage, clocked only when an entry is filled
  for (genvar x = 0; x < 2; x++) begin : part
    for (genvar e = 0; e < 4; e++) begin : entry

      logic        entry_clk;
      logic [2:0]  slot_q;
      logic [6:0]  index_q;
      logic [31:0] data_q;

      gdc_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill[x][e]),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        slot_q  <= write_slot[x];
        index_q <= word_index[x];
        data_q  <= word_data[x];
      end

      assign entry_slot[x][e]  = slot_q;
      assign entry_index[x][e] = index_q;
      assign data[x][e]        = data_q;

    end
  end

  // ==========================================================================
  // Forwarding
  // ==========================================================================

  // Entries are compared in the cycle after the read. A word that the read
  // missed is still pending then, because its macro was busy with the read.
  // At most one entry has the address.
  logic [1:0][3:0]           match;

  always_comb begin
    forward_data = '0;
    forward_hit  = '0;
    for (int x = 0; x < 2; x++) begin
      for (int e = 0; e < 4; e++) begin
        match[x][e] = forward_check
                    & valid[x][e]
                    & (forward_address[7] == 1'(x))
                    & (entry_index[x][e] == forward_address[6:0]);
        if (match[x][e]) begin
          forward_data = forward_data | data[x][e];
          for (int r = 0; r < ROWS; r++) begin
            if (entry_slot[x][e] == forward_slot[r]) begin
              forward_hit[r] = 1'b1;
            end
          end
        end
      end
    end
  end

endmodule
