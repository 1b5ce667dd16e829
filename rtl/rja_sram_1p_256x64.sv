// ============================================================================
// rja_sram_1p_256x64.sv
// Table bank macro with its read capture row
// ============================================================================

module rja_sram_1p_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] q
);

  logic [63:0] dout;
  logic        capture_load;
  logic        capture_clk;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // ==========================================================================
  // Capture row, placed along the pin edge
  // ==========================================================================

  // The output changes only after an enabled read, so the row loads in the
  // cycle after one. The row keeps its word across resets, so its gate opens
  // on the read alone.
  always_ff @(posedge clk) begin
    capture_load <= men & ren;
  end

  rja_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    q <= dout;
  end

endmodule
