// ============================================================================
// gdc_tap.sv  Test access port for memory BIST
// ============================================================================

module gdc_tap (
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        core_rst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  // Memory BIST
  output logic        mbist_run,
  input  logic        mbist_done,
  input  logic [15:0] mbist_fail
);

  // ==========================================================================
  // States and instructions
  // ==========================================================================

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  localparam logic [3:0]  IR_CAPTURE   = 4'b0001;
  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h16DC_0001;

  tap_state_t  state_q;
  tap_state_t  state_next;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic [31:0] dr_q;
  logic        run_q;
  logic        tdo_q;
  logic        done_rst_n;
  logic        done_sync;
  logic        done_seen;
  logic [17:0] status;

  // ==========================================================================
  // State machine
  // ==========================================================================

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  // The shift stage is always captured before it is shifted, so it needs
  // no reset.
  always_ff @(posedge tap_tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tap_tdi, ir_shift_q[3:1]};
    end
  end

  // Updated on the rising edge that leaves Update-IR
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ir_q <= IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // ==========================================================================
  // BIST status
  // ==========================================================================

  // A core reset clears the done flag and the fail bits at once, so it
  // clears the synchronized done flag at the same time
  assign done_rst_n = tap_trst_n & core_rst_n;

  gdc_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk   (tap_tck),
    .rst_n (done_rst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  // The fail bits are static from done on. Masking with run as well hides
  // a done that is still on its way down after run was cleared.
  assign done_seen = done_sync & run_q;
  assign status    = {mbist_fail & {16{done_seen}}, (|mbist_fail) & done_seen, done_seen};

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // One shift register serves every data register, with tap_tdi entering
  // at the selected register's length.
  always_ff @(posedge tap_tck) begin
    if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IDCODE:       dr_q <= IDCODE_VALUE;
        MBIST_CTRL:   dr_q <= {31'd0, run_q};
        MBIST_STATUS: dr_q <= {14'd0, status};
        default:      dr_q <= '0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (ir_q)
        IDCODE:       dr_q <= {tap_tdi, dr_q[31:1]};
        MBIST_STATUS: dr_q[17:0] <= {tap_tdi, dr_q[17:1]};
        default:      dr_q[0] <= tap_tdi;
      endcase
    end
  end

  // Run is cleared by Test-Logic-Reset so that a TAP reset always returns
  // the memories to functional use.
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      run_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      run_q <= 1'b0;
    end else if (state_q == UPDATE_DR && ir_q == MBIST_CTRL) begin
      run_q <= dr_q[0];
    end
  end

  assign mbist_run = run_q;

  // ==========================================================================
  // Test data out
  // ==========================================================================

  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tap_tdo = tdo_q;

endmodule
