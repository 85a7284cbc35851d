// ============================================================================
// gdc_sram_256x32.sv  256x32 single-port macro with gate and capture
// ============================================================================

module gdc_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  // Functional port
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] rdata,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic        access;
  logic        access_q;
  logic        gclk;
  logic        macro_men;
  logic        macro_bist_men;
  logic [31:0] macro_dout;

  // Enables held low in scan
  assign macro_men      = men & ~scan_mode;
  assign macro_bist_men = bist_men & ~scan_mode;
  assign access         = macro_men | macro_bist_men;

  // One gate for the macro and its capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
    end else begin
      access_q <= access;
    end
  end

  gdc_clock_gate u_gate (
    .clk         (clk),
    .enable      (access | access_q),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (gclk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_men & wen),
    .A_REN       (macro_men & ~wen),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (gclk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_men & bist_wen),
    .A_BIST_REN  (macro_bist_men & ~bist_wen),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Capture at the pins: read data is used one cycle later
  always_ff @(posedge gclk) begin
    rdata <= macro_dout;
  end

endmodule
