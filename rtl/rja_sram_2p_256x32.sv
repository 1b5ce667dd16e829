// ============================================================================
// rja_sram_2p_256x32.sv
// FIFO half macro with its read capture row
// ============================================================================

module rja_sram_2p_256x32 (
  // Write port
  input  logic        a_clk,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,

  // Read port
  input  logic        b_clk,
  input  logic        scan_en,
  input  logic        b_read,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_q
);

  // Port A only writes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] a_dout;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] b_dout;
  logic        capture_load;
  logic        capture_clk;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_write),
    .A_WEN       (a_write),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_read),
    .B_WEN       (1'b0),
    .B_REN       (b_read),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // ==========================================================================
  // Capture row on the read clock, placed along the pin edge
  // ==========================================================================

  // The row loads in the cycle after a read, from a copy of the read enable
  // beside it. It has no reset, so its gate opens on the copy alone.
  always_ff @(posedge b_clk) begin
    capture_load <= b_read;
  end

  rja_clock_gate u_gate_capture (
    .clk         (b_clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    b_q <= b_dout;
  end

endmodule
