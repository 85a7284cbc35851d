// ============================================================================
// gdc_bist_tb.sv  Memory BIST through the test access port
// ============================================================================

`timescale 1ns/1ps

module gdc_bist_tb;

  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD  = 50.0;

  localparam int  MACROS      = 16;
  localparam int  FAULT_BIT   = 5;
  localparam int  POLL_LIMIT  = 2000;

  // Leads of a core reset ahead of an MBIST_STATUS capture, which then falls
  // on the first or the second tap_tck edge after it, where a done flag
  // synchronized into tap_tck alone would still be high
  localparam int  RESET_LEADS = 2;
  localparam real RESET_LEAD [RESET_LEADS] = '{25.0, 75.0};
  localparam real RESET_NS    = 100.0;

  localparam logic [31:0] IDCODE_VALUE = 32'h16DC_0001;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        tap_tck    = 1'b0;
  logic        rst_n      = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        tap_trst_n = 1'b0;
  logic        tap_tms    = 1'b1;
  logic        tap_tdi    = 1'b0;

  wire         gold_tready;
  wire         live_tready;
  wire  [63:0] defect_tdata;
  wire         defect_tlast;
  wire         defect_tvalid;
  wire         ring_sdo;
  wire         tap_tdo;
  wire  [7:0]  scan_out;

  gdc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .gold_tdata    (64'd0),
    .gold_tdest    (2'd0),
    .gold_tlast    (1'b0),
    .gold_tuser    (1'b0),
    .gold_tvalid   (1'b0),
    .gold_tready   (gold_tready),
    .live_tdata    (32'd0),
    .live_tlast    (1'b0),
    .live_tuser    (1'b0),
    .live_tvalid   (1'b0),
    .live_tready   (live_tready),
    .defect_tdata  (defect_tdata),
    .defect_tlast  (defect_tlast),
    .defect_tvalid (defect_tvalid),
    .defect_tready (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_sdi      (1'b0),
    .ring_sdo      (ring_sdo),
    .ring_shift    (1'b0),
    .ring_capture  (1'b0),
    .ring_update   (1'b0),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  longint clk_cycles = 0;
  real    clk_period = 7.518;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always @(posedge clk) clk_cycles++;

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #11.7;
    forever #(TCK_PERIOD / 2.0) tap_tck = ~tap_tck;
  end

  // ==========================================================================
  // Forced fault
  // ==========================================================================

  // A stuck bit on the read data of one macro, forced on the model's output
  // so that every read of that macro sees it. Netlists name the macros by
  // escaped names. Elsewhere a fault module bound into each macro model
  // forces its own output, which serves the RTL and flattened netlists alike
  logic fault_value  = 1'b1;
  int   fault_target = -1;

  task automatic force_fault(input int index);
`ifdef NETLIST
    case (index)
      0:  force dut.\lane[0].u_mem.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      1:  force dut.\lane[1].u_mem.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      2:  force dut.\lane[2].u_mem.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      3:  force dut.\lane[3].u_mem.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      4:  force dut.\slot[0].u_gold_a.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      5:  force dut.\slot[1].u_gold_a.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      6:  force dut.\slot[2].u_gold_a.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      7:  force dut.\slot[3].u_gold_a.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      8:  force dut.\slot[4].u_gold_a.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      9:  force dut.\slot[5].u_gold_a.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      10: force dut.\slot[0].u_gold_b.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      11: force dut.\slot[1].u_gold_b.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      12: force dut.\slot[2].u_gold_b.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      13: force dut.\slot[3].u_gold_b.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      14: force dut.\slot[4].u_gold_b.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      15: force dut.\slot[5].u_gold_b.u_macro .A_DOUT[FAULT_BIT] = fault_value;
      default: $fatal(1, "no macro %0d", index);
    endcase
`else
    if (index < 0 || index >= MACROS) begin
      $fatal(1, "no macro %0d", index);
    end
    fault_target = index;
`endif
  endtask

`ifndef NETLIST
  bind RM_IHPSG13_1P_256x16_c2_bm_bist gdc_bist_fault_16 u_fault ();
  bind RM_IHPSG13_1P_256x32_c2_bm_bist gdc_bist_fault_32 u_fault ();

  // Every macro must have its fault module, numbered as the TAP numbers it
  int fault_sites [MACROS];

  initial begin
    #1;
    for (int m = 0; m < MACROS; m++) begin
      if (fault_sites[m] != 1) begin
        report($sformatf("macro %0d has %0d fault modules, not 1", m, fault_sites[m]));
      end
    end
  end
`endif

  // ==========================================================================
  // Test access port
  // ==========================================================================

  int errors = 0;

  task automatic report(input string text);
    errors++;
    $error("%s", text);
  endtask

  // Inputs change on the falling edge of tap_tck, and tap_tdo is read at
  // the rising edge, half a period after it moved
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    @(negedge tap_tck);
  endtask

  // From Run-Test-Idle to Run-Test-Idle
  task automatic tap_instruction(input logic [3:0] code);
    logic       unused;
    logic [3:0] captured;

    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    if (captured !== IR_CAPTURE) begin
      report($sformatf("instruction register captured %b, not %b", captured, IR_CAPTURE));
    end
  endtask

  task automatic tap_data(input int length, input logic [31:0] value, output logic [31:0] result);
    logic unused;

    result = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], result[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // ==========================================================================
  // Core reset against a finished run
  // ==========================================================================

  bit reset_reads_done = 1'b0;

  // tap_data captures at its third rising edge of tap_tck, 2.5 periods after
  // it starts. The reset falls lead ns before that edge while the run bit is
  // still set, so the result clears just before the capture. A scan that
  // reads done must carry the run's own fail bits, and the run that the reset
  // starts again must end with the same result.
  task automatic reset_read(input real lead, input logic [17:0] result);
    logic [31:0] status;
    int          polls;

    fork
      begin
        #(2.5 * TCK_PERIOD - lead);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join_none
    tap_data(18, '0, status);
    $display("core reset %0.1f ns before the MBIST_STATUS capture: status %05h", lead, status[17:0]);
    if (status[0] === 1'b1 && status[17:1] !== result[17:1]) begin
      report($sformatf("MBIST_STATUS captured %0.1f ns after the core reset fell reads done with any_fail %b and fail bits %h, but the run gave %b and %h",
                       lead, status[1], status[17:2], result[1], result[17:2]));
    end

    // Run again from the core reset
    wait (rst_n === 1'b1);
    polls = 0;
    do begin
      tap_data(18, '0, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < POLL_LIMIT);
    if (status[17:0] !== result) begin
      report($sformatf("BIST started again by the core reset ended with status %05h after %0d polls, the run before it with %05h",
                       status[17:0], polls, result));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // One BIST run from Run-Test-Idle: start, poll, check the result against
  // the expected fail bits, then clear the run bit and with it the result
  task automatic bist_once(input logic [15:0] expected_fail, output longint bist_cycles);
    logic [31:0] control;
    logic [31:0] status;
    longint      start_cycle;
    int          polls;

    // Start and poll
    tap_instruction(MBIST_CTRL);
    tap_data(1, 32'd1, control);
    start_cycle = clk_cycles;

    tap_instruction(MBIST_STATUS);
    polls = 0;
    do begin
      tap_data(18, '0, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < POLL_LIMIT);
    bist_cycles = clk_cycles - start_cycle;

    // Result
    if (status[0] !== 1'b1) begin
      report($sformatf("BIST not done after %0d polls (%0d clk cycles)", polls, bist_cycles));
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        $display("macro %2d  %s  expected %s", m, status[2 + m] ? "fail" : "pass", expected_fail[m] ? "fail" : "pass");
      end
      if (status[17:2] !== expected_fail) begin
        report($sformatf("fail bits %h, expected %h", status[17:2], expected_fail));
      end
      if (status[1] !== (expected_fail != 0)) begin
        report($sformatf("any_fail is %b with fail bits %h", status[1], status[17:2]));
      end
    end

    // Core resets, once a run has reported a fail, since a clean result reads
    // the same as a cleared one
    if (status[0] === 1'b1 && status[1] === 1'b1 && !reset_reads_done) begin
      reset_reads_done = 1'b1;
      for (int p = 0; p < RESET_LEADS; p++) begin
        reset_read(RESET_LEAD[p], status[17:0]);
      end
    end

    // Clearing the run bit clears the result
    tap_instruction(MBIST_CTRL);
    tap_data(1, 32'd0, control);
    if (control[0] !== 1'b1) begin
      report($sformatf("run bit read %b while BIST was set", control[0]));
    end
    tap_instruction(MBIST_STATUS);
    repeat (8) @(negedge tap_tck);
    tap_data(18, '0, status);
    if (status[17:0] !== '0) begin
      report($sformatf("status %h after the run bit was cleared", status[17:0]));
    end
  endtask

  initial begin
    int          fault_macro;
    logic [15:0] expected_fail;
    logic [31:0] idcode;
    longint      bist_cycles;
    string       scope;
    bit          sweep;

    scope = "netlist";
    void'($value$plusargs("scope=%s", scope));
    sweep = $test$plusargs("fault_sweep");

    // A fault names its macro, and the expected fail bits follow from it
    // unless they are given
    fault_macro   = -1;
    expected_fail = '0;
    void'($value$plusargs("fault_value=%d", fault_value));
    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      force_fault(fault_macro);
      expected_fail = 16'd1 << fault_macro;
      $display("bit %0d of macro %0d read data stuck at %b", FAULT_BIT, fault_macro, fault_value);
    end
    void'($value$plusargs("expect_fail=%h", expected_fail));

    // Resets
    repeat (4) @(negedge tap_tck);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    repeat (4) @(negedge tap_tck);
    tap_tms = 1'b0;
    @(negedge tap_tck);

    // IDCODE is selected after the TAP reset
    tap_data(32, '0, idcode);
    if (idcode !== IDCODE_VALUE) begin
      report($sformatf("IDCODE read %h, not %h", idcode, IDCODE_VALUE));
    end

    bist_once(expected_fail, bist_cycles);

    // The sweep repeats BIST with a fault in each macro in turn, stuck at 0
    // on even macros and at 1 on odd ones, and only that macro may fail
    if (sweep) begin
`ifdef NETLIST
      report("the fault sweep needs the bound fault modules, which netlist runs leave out");
`else
      if (fault_macro >= 0) begin
        report("a fault sweep takes no fixed fault");
      end
      for (int m = 0; m < MACROS; m++) begin
        longint cycles;

        fault_value = 1'(m % 2);
        force_fault(m);
        $display("bit %0d of macro %0d read data stuck at %b", FAULT_BIT, m, fault_value);
        bist_once(16'd1 << m, cycles);
        fault_target = -1;
      end
`endif
    end

    if (errors == 0) begin
      $display("BIST PASS  %s, %0d macros, fail bits %h as expected%s, done after %0d clk cycles",
               scope, MACROS, expected_fail, sweep ? ", then each macro's fault caught by its own fail bit" : "",
               bist_cycles);
      $display("BENCH PASS");
    end else begin
      $display("BIST FAIL  %s, %0d errors", scope, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "BIST run did not finish");
  end

  // ==========================================================================
  // Macro numbers
  // ==========================================================================

  function automatic bit has_part(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The TAP numbers the line memories 0 to 3, half A's macros 4 to 9 and
  // half B's 10 to 15, by slot
  function automatic int macro_number(input string path);
    for (int i = 0; i < 6; i++) begin
      if (i < 4 && has_part(path, $sformatf("lane[%0d].u_mem.u_macro", i))) begin
        return i;
      end
      if (has_part(path, $sformatf("slot[%0d].u_gold_a.u_macro", i))) begin
        return 4 + i;
      end
      if (has_part(path, $sformatf("slot[%0d].u_gold_b.u_macro", i))) begin
        return 10 + i;
      end
    end
    return -1;
  endfunction

endmodule

`ifndef NETLIST

// ============================================================================
// Faults bound into the macro models
// ============================================================================

module gdc_bist_fault_16;

  localparam int FAULT_BIT = 5;

  int number;
  bit forced = 1'b0;

  initial begin
    number = gdc_bist_tb.macro_number($sformatf("%m"));
    if (number >= 0) begin
      gdc_bist_tb.fault_sites[number]++;
    end
  end

  always @(gdc_bist_tb.fault_target) begin
    if (gdc_bist_tb.fault_target == number) begin
      force RM_IHPSG13_1P_256x16_c2_bm_bist.A_DOUT[FAULT_BIT] = gdc_bist_tb.fault_value;
      forced = 1'b1;
    end else if (forced) begin
      release RM_IHPSG13_1P_256x16_c2_bm_bist.A_DOUT[FAULT_BIT];
      forced = 1'b0;
    end
  end

endmodule

module gdc_bist_fault_32;

  localparam int FAULT_BIT = 5;

  int number;
  bit forced = 1'b0;

  initial begin
    number = gdc_bist_tb.macro_number($sformatf("%m"));
    if (number >= 0) begin
      gdc_bist_tb.fault_sites[number]++;
    end
  end

  always @(gdc_bist_tb.fault_target) begin
    if (gdc_bist_tb.fault_target == number) begin
      force RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[FAULT_BIT] = gdc_bist_tb.fault_value;
      forced = 1'b1;
    end else if (forced) begin
      release RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[FAULT_BIT];
      forced = 1'b0;
    end
  end

endmodule

`endif
