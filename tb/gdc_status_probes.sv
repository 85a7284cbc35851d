// ============================================================================
// gdc_status_probes.sv  Held status word up to the ring's load
// ============================================================================

`timescale 1ns/1ps

// Bound into the ring, which sees the held word on sts_data. The ring loads
// the word two ring_clk edges after the first stage of its acknowledge
// synchronizer takes the acknowledge, whatever the core does meanwhile, so
// the word must not change from that edge to the load. The RTL's names are
// used, so netlist runs of the probe build leave this file out, and the
// flattened RTL of the mutant runs has no instance to bind to.
module gdc_status_watch (
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        sts_req,
  input logic        sts_ack,
  input logic        sts_load,
  input logic [51:0] sts_data
);

  // A core that took the request as new after its reset would capture at
  // the fifth clk edge after the release: two edges of the reset
  // synchronizer, two of the request synchronizer and the capture
  localparam int RESTART_EDGES = 5;
  localparam int REPORT_LIMIT  = 4;

  bit          open          = 1'b0;
  bit          changed       = 1'b0;
  bit          reset_seen    = 1'b0;
  int          release_edges = 0;
  logic [51:0] held          = '0;
  realtime     opened_at     = 0.0;
  int          loads         = 0;
  int          reset_loads   = 0;
  int          reports       = 0;

  task automatic probe_error(input string text);
    if (reports < REPORT_LIMIT) begin
      gdc_tb.report_error(text);
    end
    reports++;
  endtask

  // ==========================================================================
  // Window
  // ==========================================================================

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      open = 1'b0;
    end else if (open && sts_load) begin
      loads++;
      if (reset_seen && release_edges >= RESTART_EDGES) begin
        reset_loads++;
      end
      open = 1'b0;
    end else if (!open && sts_req && sts_ack) begin
      open = 1'b1;
      changed = 1'b0;
      held = sts_data;
      opened_at = $realtime;
      reset_seen = !gdc_tb.rst_n;
      release_edges = 0;
    end
  end

  always @(sts_data) begin
    string cause;
    if (open && !changed && sts_data !== held) begin
      changed = 1'b1;
      cause = "";
      if (reset_seen) begin
        cause = ", after a core reset inside the window";
      end
      probe_error($sformatf("held status word changed from %h to %h %0.3f ns after the ring's acknowledge synchronizer took the acknowledge and before the ring's load%s",
                            held, sts_data, $realtime - opened_at, cause));
    end
  end

  // Core reset inside the window, and clk edges since its release
  always @(negedge gdc_tb.rst_n) begin
    if (open) begin
      reset_seen = 1'b1;
      release_edges = 0;
    end
  end

  always @(posedge gdc_tb.clk) begin
    if (open && reset_seen && gdc_tb.rst_n) begin
      release_edges++;
    end
  end

  // ==========================================================================
  // Reach
  // ==========================================================================

  final begin
    int misses;

    misses = 0;
    if (loads == 0) begin
      $display("ERROR status probes: no status load was checked");
      misses++;
    end
    if (gdc_tb.test_name == "reset_core" && reset_loads < gdc_tb.STATUS_RESETS) begin
      $display("ERROR status probes: %0d status loads followed a core reset released %0d clk edges or more before them, expected %0d",
               reset_loads, RESTART_EDGES, gdc_tb.STATUS_RESETS);
      misses++;
    end
    if (misses != 0 || $test$plusargs("probe_counts")) begin
      $display("status probes: %0d status loads checked, %0d of them after a core reset inside the window", loads, reset_loads);
    end
    if (misses != 0) begin
      $display("BENCH FAIL status probes missed %0d of their cases", misses);
      $error("status probes incomplete");
    end
  end

endmodule

bind gdc_ring gdc_status_watch u_status_watch (
  .ring_clk   (ring_clk),
  .ring_rst_n (ring_rst_n),
  .sts_req    (sts_req_q),
  .sts_ack    (sts_ack),
  .sts_load   (sts_load),
  .sts_data   (sts_data)
);
