// ============================================================================
// gdc_lane.sv  Golomb-Rice decoder lane with line memory
// ============================================================================

module gdc_lane #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  // Beats from the dispatcher
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        beat_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        beat_valid,
  output logic        beat_ready,

  // Row control
  input  logic        row_start,
  input  logic        row_first,
  output logic        row_done,

  // Words to the golden buffer
  output logic [31:0] word_data,
  output logic [6:0]  word_index,
  output logic        word_valid,
  input  logic        word_ready,

  output logic        framing_error,

  // Line memory
  output logic        lm_men,
  output logic        lm_wen,
  output logic [7:0]  lm_addr,
  output logic [15:0] lm_din,
  input  logic [15:0] lm_rdata
);

  // ==========================================================================
  // Parameters
  // ==========================================================================

  localparam logic [2:0] KStart     = 3'd2;
  localparam logic [8:0] LastColumn = 9'd511;
  localparam int         ReadDepth  = 3;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic          gclk;
  logic          active;

  // Row state
  logic          take;
  logic          pending;
  logic          pending_first;
  logic          launch;
  logic          parser_free;
  logic          parsing;
  logic          parse_first;
  logic          draining;
  logic          busy;
  logic          freeze;

  // Bit buffer and parser
  logic [127:0]  buffer;
  logic [1:0]    half_valid;
  logic [1:0]    half_last;
  logic [6:0]    position;
  logic [2:0]    k;
  logic [8:0]    code_count;
  logic          current;
  logic          parser_half;
  logic          half_left;
  logic [1:0]    held;
  logic          room;
  logic          ready;
  logic          fits;
  logic [6:0]    fit_base;
  logic [7:0]    fit_mask;
  logic          fire;
  logic          final_code;
  logic          crossing;
  logic          end_in_next;
  logic          reuse_current;
  logic          keep_next;
  logic          keep_load;
  logic          next_half;
  logic          tail_last;
  logic          drain_next;
  logic          overrun;
  logic          final_overrun;
  logic          load;
  logic          load_half;
  logic [15:0]   window;
  logic [8:0]    run;
  logic [7:0]    stop;
  logic [2:0]    unary;
  logic          escape;
  logic [6:0]    base_next;
  logic [6:0]    candidate [8];
  logic [6:0]    position_next;
  logic [2:0]    k_next;

  // Decode stage
  logic          d_valid;
  logic [15:0]   d_window;
  logic [2:0]    d_q;
  logic          d_escape;
  logic [2:0]    d_k;
  logic [8:0]    d_column;
  logic          d_first;
  logic          d_wait;
  logic          d_move;
  logic [15:0]   reversed;
  logic [7:0]    code_value;
  logic [7:0]    remainder;
  logic [7:0]    mapped;
  logic [7:0]    residual;
  logic [7:0]    above;
  logic [7:0]    above_left;
  logic [7:0]    difference;

  // Reconstruction stage
  logic          x_valid;
  logic [8:0]    x_column;
  logic          x_first;
  logic [7:0]    x_residual;
  logic [7:0]    x_above;
  logic [7:0]    x_above_left;
  logic [7:0]    x_difference;
  logic          x_c_ge_b;
  logic          x_b_ge_c;
  logic          x_move;
  logic [7:0]    left;
  logic          a_ge_b;
  logic          c_ge_a;
  logic          a_ge_c;
  logic          above_max;
  logic          below_min;
  logic          take_left;
  logic          take_above;
  logic [7:0]    above_sum;
  logic [7:0]    pixel;

  // Word packing and line memory writes
  logic [23:0]   pack;
  logic          write_pending;
  logic          write_upper;
  logic          write_flush;
  logic [8:0]    write_total;

  // Line memory reads
  logic [8:0]    read_position;
  logic          read_request;
  logic          read_issue;
  logic          read_flight_1;
  logic          read_flight_2;
  logic [15:0]   read_entry [ReadDepth];
  logic [1:0]    read_head;
  logic [1:0]    read_tail;
  logic [1:0]    read_count;
  logic [1:0]    read_total;
  logic          read_pop;
  logic [15:0]   read_word;
  logic [7:0]    upper_left;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  assign busy   = pending | parsing | draining | d_valid | x_valid | word_valid | write_pending;
  assign active = busy | take | (beat_valid & beat_ready) | read_request | read_flight_1 | read_flight_2;

  gdc_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Row control
  // ==========================================================================

  assign take     = row_start & enable & ~pending;
  assign row_done = ~pending;
  assign freeze   = word_valid & ~word_ready;

  // A waiting row takes over in the cycle after the last code when that code
  // closes its packet, while the previous row still drains behind it
  assign parser_free = (~parsing & ~draining) | (final_code & ~drain_next);
  assign launch      = pending & parser_free;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      pending_first <= 1'b0;
      parsing       <= 1'b0;
      parse_first   <= 1'b0;
    end else begin
      if (take) begin
        pending       <= 1'b1;
        pending_first <= row_first;
      end else if (launch) begin
        pending       <= 1'b0;
      end

      if (launch) begin
        parsing     <= 1'b1;
        parse_first <= pending_first;
      end else if (final_code) begin
        parsing     <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Bit parser
  // ==========================================================================

  // A half left by the parser is released in the next cycle, which keeps the
  // buffer flags out of the parser loop. Until then it is masked here.
  assign current   = position[6];
  assign half_left = parser_half ^ current;
  assign held      = half_valid & ~({1'b0, half_left} << parser_half);

  // Next code at the bit position
  assign window = 16'({buffer, buffer} >> position);

  // Unary run as a one-hot stop bit
  assign run[0] = 1'b1;

  for (genvar i = 1; i <= 8; i++) begin : unary_run
    assign run[i] = &window[i - 1:0];
  end

  assign stop = run[7:0] & ~window[7:0];

  assign escape = run[8];

  always_comb begin
    unary = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (stop[i]) begin
        unary = 3'(i);
      end
    end
  end

  // Every possible next position is formed from registers alone, so the
  // loop through the window only selects one of them
  assign base_next = position + {4'd0, k} + 7'd1;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      candidate[i] = base_next + 7'(i);
    end
  end

  always_comb begin
    position_next = escape ? position + 7'd16 : 7'd0;
    for (int i = 0; i < 8; i++) begin
      position_next = position_next | (stop[i] ? candidate[i] : 7'd0);
    end
  end

  // The next half is needed only by a code that runs into it, which is the
  // order in which the source sends beats. A code ends inside the current
  // half when its stop bit lies within the masked part of the window.
  assign fit_base = {1'b0, position[5:0]} + {4'd0, k};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fit_mask[i] = (fit_base + 7'(i)) < 7'd64;
    end
  end

  assign fits = (position[5:0] <= 6'd48) | (|(~window[7:0] & fit_mask));

  // Rice parameter adaptation
  always_comb begin
    k_next = k;
    if (!window[0] && k != 3'd0) begin
      k_next = k - 3'd1;
    end else if (window[0] && window[1] && k != 3'd7) begin
      k_next = k + 3'd1;
    end
  end

  // Parse control
  assign ready       = parsing & held[current] & ~freeze & ~(d_valid & d_wait);
  assign room        = held[~current] | fits;
  assign fire        = ready & room;
  assign final_code  = fire & (code_count == LastColumn);
  assign crossing    = position_next[6] ^ position[6];
  assign end_in_next = crossing & (position_next[5:0] != 6'd0);

  // Row end. When the other half already holds the last beat, the last code
  // is known to fire from registers alone, so the current half can take the
  // next row's first beat at the same edge even if that code spans both.
  assign reuse_current = parsing & (code_count == LastColumn) & held[current] & held[~current]
                       & ~half_last[current] & half_last[~current] & ~word_valid & ~(d_valid & d_wait);

  assign keep_next  = half_last[current];
  assign keep_load  = ~final_code | keep_next | reuse_current;
  assign next_half  = reuse_current ? current : ~current;
  assign tail_last  = held[~current] ? half_last[~current] : (load & beat_last);
  assign drain_next = ~keep_next & ~tail_last;

  // Codes that run past the last beat of the packet
  assign overrun       = half_left & half_last[parser_half];
  assign final_overrun = final_code & end_in_next & half_last[current];

  // Beat intake, also past the last beat of a packet
  assign beat_ready = draining | ~(held[0] & held[1]) | reuse_current;
  assign load       = beat_valid & beat_ready & ~draining;
  assign load_half  = (held[current] & ~reuse_current) ? ~current : current;

  always_ff @(posedge gclk) begin
    if (load) begin
      if (load_half) begin
        buffer[127:64] <= beat_data;
      end else begin
        buffer[63:0]   <= beat_data;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid    <= 2'b00;
      half_last     <= 2'b00;
      parser_half   <= 1'b0;
      position      <= 7'd0;
      k             <= KStart;
      code_count    <= 9'd0;
      draining      <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= overrun | final_overrun;

      if (half_left) begin
        half_valid[parser_half] <= 1'b0;
        half_last[parser_half]  <= 1'b0;
      end

      // Release at the row end
      if (final_code) begin
        half_valid[current] <= 1'b0;
        half_last[current]  <= 1'b0;

        if (!keep_next) begin
          half_valid[~current] <= 1'b0;
          half_last[~current]  <= 1'b0;
        end
      end

      if (load & keep_load) begin
        half_valid[load_half] <= 1'b1;
        half_last[load_half]  <= beat_last;
      end

      if (final_code) begin
        parser_half <= next_half;
        position    <= {next_half, 6'd0};
        k           <= KStart;
        code_count  <= 9'd0;
        draining    <= drain_next;
      end else begin
        parser_half <= current;

        if (fire) begin
          position   <= position_next;
          k          <= k_next;
          code_count <= code_count + 9'd1;
        end

        if (draining & beat_valid & beat_last) begin
          draining <= 1'b0;
        end
      end
    end
  end

  // Parser to decode stage. It loads whenever the stage is free, and
  // d_valid marks the cycles that carried a code.
  always_ff @(posedge gclk) begin
    if (ready) begin
      d_window <= window;
      d_q      <= unary;
      d_escape <= escape;
      d_k      <= k;
      d_column <= code_count;
      d_first  <= parse_first;
    end
  end

  // ==========================================================================
  // Decode stage: remainder, residual, upper neighbours
  // ==========================================================================

  // Code read most significant bit first. Shifting right by 15 - (q + k)
  // leaves the remainder in the low k bits.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      reversed[i] = d_window[15 - i];
    end
  end

  assign code_value = 8'(reversed >> ~({1'b0, d_q} + {1'b0, d_k}));
  assign remainder  = code_value & ~(8'hff << d_k);
  assign mapped     = d_escape ? reversed[7:0] : (8'({5'd0, d_q} << d_k) | remainder);
  assign residual   = {mapped[0], mapped[7:1] ^ {7{mapped[0]}}};

  // Previous row from the read queue
  always_comb begin
    if (d_first) begin
      above      = 8'd0;
      above_left = 8'd0;
    end else if (d_column[0]) begin
      above      = read_word[15:8];
      above_left = read_word[7:0];
    end else begin
      above      = read_word[7:0];
      above_left = upper_left;
    end
  end

  assign difference = above - above_left;

  assign d_wait   = ~d_first & (read_count == 2'd0);
  assign d_move   = d_valid & ~d_wait & ~freeze;
  assign read_pop = d_move & ~d_first & d_column[0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      x_valid <= 1'b0;
      x_first <= 1'b0;
    end else begin
      if (d_move) begin
        x_first <= d_first;
      end

      if (fire) begin
        d_valid <= 1'b1;
      end else if (d_move) begin
        d_valid <= 1'b0;
      end

      if (d_move) begin
        x_valid <= 1'b1;
      end else if (x_move) begin
        x_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (d_move) begin
      x_column       <= d_column;
      x_residual     <= residual;
      x_above        <= above;
      x_above_left   <= above_left;
      x_difference   <= difference;
      x_c_ge_b       <= above_left >= above;
      x_b_ge_c       <= above >= above_left;
    end
  end

  // ==========================================================================
  // Reconstruction: median edge prediction plus residual
  // ==========================================================================

  assign x_move = x_valid & ~freeze;

  assign a_ge_b    = left >= x_above;
  assign c_ge_a    = x_above_left >= left;
  assign a_ge_c    = left >= x_above_left;
  assign above_max = c_ge_a & x_c_ge_b;
  assign below_min = a_ge_c & x_b_ge_c;

  // Column 0 takes the pixel above as every neighbour
  assign take_left  = (x_column != 9'd0) & ((above_max & ~a_ge_b) | (~above_max & below_min & a_ge_b));
  assign take_above = (x_column == 9'd0) | (above_max & a_ge_b) | (~above_max & below_min & ~a_ge_b);

  assign above_sum = x_above + x_residual;

  always_comb begin
    if (take_left) begin
      pixel = left + x_residual;
    end else if (take_above) begin
      pixel = above_sum;
    end else begin
      pixel = left + x_difference + x_residual;
    end
  end

  always_ff @(posedge gclk) begin
    if (x_move) begin
      left <= pixel;
    end
  end

  // ==========================================================================
  // Word output
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (x_move) begin
      case (x_column[1:0])
        2'd0:    pack[7:0]   <= pixel;
        2'd1:    pack[15:8]  <= pixel;
        2'd2:    pack[23:16] <= pixel;
        default: word_data   <= {pixel, pack};
      endcase
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_index <= 7'd0;
    end else begin
      if (x_move & (x_column[1:0] == 2'd3)) begin
        word_valid <= 1'b1;
        word_index <= x_column[8:2];
      end else if (word_ready) begin
        word_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Line memory
  // ==========================================================================

  // A pair is written in the cycle after it completes. Its pixels are taken
  // from the pack register or the word register, which both still hold them.
  // The write of a first row's pair 0 restarts both counts, because the reads
  // queued until then are of the row before.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_upper   <= 1'b0;
      write_flush   <= 1'b0;
      write_total   <= 9'd256;
    end else begin
      write_pending <= x_move & x_column[0];
      write_upper   <= x_column[1];
      write_flush   <= x_move & x_first & (x_column == 9'd1);

      if (write_flush) begin
        write_total <= 9'd1;
      end else if (write_pending) begin
        write_total <= write_total + 9'd1;
      end
    end
  end

  // Reads and writes both run through the rows in order and the reads stay
  // at most a row behind, so a word may be read once the write count has
  // moved past it. Writes start a row ahead after reset, so that a row not
  // marked first reads the memory as it stands instead of waiting.
  assign read_total   = read_count + {1'b0, read_flight_1} + {1'b0, read_flight_2};
  assign read_request = (read_position != write_total) & (read_total < 2'(ReadDepth));
  assign read_issue   = read_request & ~write_pending;

  assign lm_men  = write_pending | read_issue;
  assign lm_wen  = write_pending;
  assign lm_addr = write_pending ? write_total[7:0] : read_position[7:0];
  assign lm_din  = write_upper ? word_data[31:16] : pack[15:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_position <= 9'd0;
      read_flight_1 <= 1'b0;
      read_flight_2 <= 1'b0;
      read_head     <= 2'd0;
      read_tail     <= 2'd0;
      read_count    <= 2'd0;
    end else begin
      read_flight_1 <= read_issue;
      read_flight_2 <= read_flight_1 & ~write_flush;

      if (write_flush) begin
        read_position <= 9'd0;
        read_head     <= 2'd0;
        read_tail     <= 2'd0;
        read_count    <= 2'd0;
      end else begin
        if (read_issue) begin
          read_position <= read_position + 9'd1;
        end

        if (read_flight_2) begin
          read_tail <= (read_tail == 2'(ReadDepth - 1)) ? 2'd0 : read_tail + 2'd1;
        end

        if (read_pop) begin
          read_head <= (read_head == 2'(ReadDepth - 1)) ? 2'd0 : read_head + 2'd1;
        end

        read_count <= read_count + {1'b0, read_flight_2} - {1'b0, read_pop};
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (read_flight_2) begin
      read_entry[read_tail] <= lm_rdata;
    end

    if (read_pop) begin
      upper_left <= read_word[15:8];
    end
  end

  always_comb begin
    case (read_head)
      2'd1:    read_word = read_entry[1];
      2'd2:    read_word = read_entry[2];
      default: read_word = read_entry[0];
    endcase
  end

endmodule
