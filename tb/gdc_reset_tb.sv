// ============================================================================
// gdc_reset_tb.sv  Control outputs known after each reset
// ============================================================================

`timescale 1ns/1ps

module gdc_reset_tb;

  localparam real CLK_PERIOD  = 7.518;
  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD  = 50.0;

  localparam int HOLD_CYCLES  = 10;
  localparam int IDLE_CYCLES  = 400;
  localparam int PULSE_CYCLES = 5;
  localparam int ERROR_LIMIT  = 20;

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

  wire         gold_tready;
  wire         live_tready;
  wire  [63:0] defect_tdata;
  wire         defect_tlast;
  wire         defect_tvalid;
  wire         ring_sdo;
  wire         tap_tdo;
  wire  [7:0]  scan_out;

  // Functional mode at rest: no transfers offered, every record taken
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
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #11.7;
    forever #(TCK_PERIOD / 2.0) tap_tck = ~tap_tck;
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Each output is sampled half a period after the edge that moves it,
  // from the end of its own reset to the end of the run
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  bit tap_armed  = 1'b0;

  int errors         = 0;
  int core_samples   = 0;
  int ring_samples   = 0;
  int tap_samples    = 0;
  int unknown_data   = 0;
  int unknown_scan   = 0;

  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= ERROR_LIMIT) begin
        $error("%s is %b at %.1f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      expect_known("gold_tready", gold_tready);
      expect_known("live_tready", live_tready);
      expect_known("defect_tvalid", defect_tvalid);
      expect_known("defect_tlast", defect_tlast);

      // Record data and scan outputs carry no control, so they are counted only
      if (defect_tvalid === 1'b1 && $isunknown(defect_tdata)) unknown_data++;
      if ($isunknown(scan_out)) unknown_scan++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_samples++;
      expect_known("ring_sdo", ring_sdo);
    end
  end

  // tap_tdo changes on the falling edge of tap_tck
  always @(posedge tap_tck) begin
    if (tap_armed) begin
      tap_samples++;
      expect_known("tap_tdo", tap_tdo);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    string scope;
    scope = "netlist";
    void'($value$plusargs("scope=%s", scope));

    // Power on with every reset asserted, then release them one at a time
    // and arm each domain's monitor at its own release
    repeat (HOLD_CYCLES) @(negedge tap_tck);

    @(negedge clk);
    rst_n      = 1'b1;
    core_armed = 1'b1;
    core_cycles(IDLE_CYCLES);

    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_armed = 1'b1;
    core_cycles(IDLE_CYCLES);

    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    tap_armed  = 1'b1;
    repeat (HOLD_CYCLES) @(negedge tap_tck);
    tap_tms = 1'b0;
    core_cycles(IDLE_CYCLES);

    // Each reset alone while the other domains run on
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(PULSE_CYCLES);
    rst_n = 1'b1;
    core_cycles(IDLE_CYCLES);

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (PULSE_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_cycles(IDLE_CYCLES);

    @(negedge tap_tck);
    tap_trst_n = 1'b0;
    repeat (PULSE_CYCLES) @(negedge tap_tck);
    tap_trst_n = 1'b1;
    core_cycles(IDLE_CYCLES);

    $display("samples: core %0d, ring %0d, tap %0d; unknown record data %0d, unknown scan_out %0d",
             core_samples, ring_samples, tap_samples, unknown_data, unknown_scan);
    if (errors == 0 && core_samples > 0 && ring_samples > 0 && tap_samples > 0) begin
      $display("RESET PASS  %s, 6 control outputs known in %0d clk, %0d ring_clk and %0d tap_tck cycles",
               scope, core_samples, ring_samples, tap_samples);
    end else begin
      $display("RESET FAIL  %s, %0d unknown samples", scope, errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
