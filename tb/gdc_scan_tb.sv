// ============================================================================
// gdc_scan_tb.sv  Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module gdc_scan_tb;

  localparam int  CHAINS       = 8;
  localparam real SHIFT_PERIOD = 50.0;
  localparam int  TAIL         = 8;
  localparam int  ERROR_LIMIT  = 10;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk      = 1'b0;
  logic        ring_clk = 1'b0;
  logic        tap_tck  = 1'b0;

  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         gold_tready;
  wire         live_tready;
  wire  [63:0] defect_tdata;
  wire         defect_tlast;
  wire         defect_tvalid;
  wire         ring_sdo;
  wire         tap_tdo;

  // Shift mode with every reset released. scan_mode takes the core reset
  // from the pin, so rst_n high keeps the flops free to shift.
  gdc dut (
    .clk           (clk),
    .rst_n         (1'b1),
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
    .ring_rst_n    (1'b1),
    .ring_sdi      (1'b0),
    .ring_sdo      (ring_sdo),
    .ring_shift    (1'b0),
    .ring_capture  (1'b0),
    .ring_update   (1'b0),
    .tap_tck       (tap_tck),
    .tap_trst_n    (1'b0),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each chain shifts on the clock of its domain, ring_clk a quarter
  // period behind clk because the two are asynchronous
  initial forever #(SHIFT_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(SHIFT_PERIOD / 4.0);
    forever #(SHIFT_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int expected [CHAINS];
  int measured [CHAINS];
  int errors   [CHAINS];
  int cycles   [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", c), expected[c]) || expected[c] < 1) begin
        $fatal(1, "chain %0d: no length given (+chain_length%0d=N)", c, c);
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  function automatic logic pattern_bit(input int index);
    return index[1];
  endfunction

  task automatic report(input int chain, input string text);
    errors[chain]++;
    if (errors[chain] <= ERROR_LIMIT) begin
      $error("chain %0d: %s", chain, text);
    end
  endtask

  // A chain is flushed with zeros, a single one is sent and timed as the
  // marker, and 0011 follows until every flop has held both values. scan_in
  // is driven and scan_out sampled at the falling edge, so the sample at
  // falling edge k shows the bit driven N edges earlier.
  task automatic shift_chain(input int chain);
    int   flush;
    int   marker_at;
    int   tail;
    logic sample;
    logic history [$];

    flush     = expected[chain] + TAIL;
    marker_at = -1;
    tail      = expected[chain] + 4 * TAIL;

    for (int k = 0; ; k++) begin
      if (chain == CHAINS - 1) @(negedge ring_clk);
      else @(negedge clk);

      sample = scan_out[chain];

      // Zeros out of the flushed chain until the marker arrives
      if (k >= flush && marker_at < 0) begin
        if (sample === 1'b1) begin
          marker_at = k;
          measured[chain] = k - flush;
        end else if (sample !== 1'b0) begin
          report(chain, $sformatf("scan_out is %b at shift %0d, after a flush of %0d", sample, k, flush));
        end
        if (marker_at < 0 && k - flush > 2 * expected[chain] + TAIL) begin
          report(chain, $sformatf("marker not seen after %0d shifts", k - flush));
          break;
        end
      end

      // Every bit after the marker equals the bit sent that many shifts before
      if (marker_at >= 0 && k > marker_at) begin
        if (sample !== history[k - measured[chain]]) begin
          report(chain, $sformatf("shift %0d: scan_out %b, sent %b", k, sample, history[k - measured[chain]]));
        end
        if (k - marker_at >= tail) break;
      end

      // Stimulus for the next rising edge
      if (k < flush) scan_in[chain] = 1'b0;
      else if (k == flush) scan_in[chain] = 1'b1;
      else scan_in[chain] = pattern_bit(k - flush - 1);
      history.push_back(scan_in[chain]);
    end

    cycles[chain] = history.size();
    if (marker_at >= 0 && measured[chain] != expected[chain]) begin
      report(chain, $sformatf("marker took %0d shifts, the netlist has %0d flops", measured[chain], expected[chain]));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int total_errors;
    int total_flops;
    int longest;

    #1;
    for (int c = 0; c < CHAINS; c++) begin
      automatic int chain = c;
      measured[c] = -1;
      fork
        shift_chain(chain);
      join_none
    end
    wait fork;

    total_errors = 0;
    total_flops  = 0;
    longest      = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d  %8s  expected %5d  measured %5d  shifts %5d  errors %0d",
               c, c == CHAINS - 1 ? "ring_clk" : "clk", expected[c], measured[c], cycles[c], errors[c]);
      total_errors += errors[c];
      total_flops  += measured[c];
      if (cycles[c] > longest) longest = cycles[c];
    end

    if (total_errors == 0) begin
      $display("SCAN PASS  %0d chains, %0d flops, %0d shifts of the longest chain", CHAINS, total_flops, longest);
    end else begin
      $display("SCAN FAIL  %0d errors", total_errors);
    end
    $finish;
  end

  // A chain that stops shifting ends the run as a failure
  initial begin
    #(SHIFT_PERIOD * 20000.0);
    $fatal(1, "scan shift did not finish");
  end

endmodule
