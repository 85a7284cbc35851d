// ============================================================================
// gdc_mbist_collar.sv  BIST write data and compare for one macro
// ============================================================================

module gdc_mbist_collar #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             select,
  input  logic             bist_bg,
  output logic [WIDTH-1:0] bist_din,
  input  logic             check,
  input  logic             check_bg,
  input  logic [WIDTH-1:0] rdata,
  input  logic             clear,
  output logic             fail
);

  // Alternating background, bit 0 set
  localparam logic [WIDTH-1:0] PATTERN = {(WIDTH / 2){2'b01}};

  logic [WIDTH-1:0] expected;
  logic             mismatch;
  logic             fail_q;

  assign bist_din = PATTERN ^ {WIDTH{bist_bg}};
  assign expected = PATTERN ^ {WIDTH{check_bg}};
  assign mismatch = |(rdata ^ expected);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (clear) begin
      fail_q <= 1'b0;
    end else if (check && select && mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign fail = fail_q;

endmodule
