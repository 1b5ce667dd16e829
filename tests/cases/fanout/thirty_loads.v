// ============================================================================
// thirty_loads.v
// Lane register with 30 loads behind a buffer and an inverter
// ============================================================================

// The register outside the lanes has more loads and must not be counted.
module inverell_rja (clk_core, rst_core_n, scan_en, data_in, data_out);
  input clk_core;
  input rst_core_n;
  input scan_en;
  input data_in;
  output data_out;

  wire wide_q;
  wire wide_buffered;
  wire wide_inverted;
  wire narrow_q;
  wire queue_q;

  sg13g2_sdfrbpq_1 \u_lane0.u_sequencer.wide_q$_DFF_PP0_  (.CLK(clk_core), .D(data_in), .RESET_B(rst_core_n), .SCD(data_in), .SCE(scan_en), .Q(wide_q));
  sg13g2_buf_2 wide_buffer (.A(wide_q), .X(wide_buffered));
  sg13g2_inv_2 wide_inverter (.A(wide_q), .Y(wide_inverted));
  sg13g2_nand2_1 wide_load_a0 (.A(wide_buffered), .B(wide_buffered), .Y());
  sg13g2_nand2_1 wide_load_a1 (.A(wide_buffered), .B(wide_buffered), .Y());
  sg13g2_nand2_1 wide_load_a2 (.A(wide_buffered), .B(wide_buffered), .Y());
  sg13g2_nand2_1 wide_load_a3 (.A(wide_buffered), .B(wide_buffered), .Y());
  sg13g2_nand2_1 wide_load_a4 (.A(wide_buffered), .B(wide_buffered), .Y());
  sg13g2_nand2_1 wide_load_a5 (.A(wide_buffered), .B(wide_buffered), .Y());
  sg13g2_nand2_1 wide_load_a6 (.A(wide_buffered), .B(wide_buffered), .Y());
  sg13g2_nand2_1 wide_load_a7 (.A(wide_buffered), .B(wide_buffered), .Y());
  sg13g2_nand2_1 wide_load_b0 (.A(wide_inverted), .B(wide_inverted), .Y());
  sg13g2_nand2_1 wide_load_b1 (.A(wide_inverted), .B(wide_inverted), .Y());
  sg13g2_nand2_1 wide_load_b2 (.A(wide_inverted), .B(wide_inverted), .Y());
  sg13g2_nand2_1 wide_load_b3 (.A(wide_inverted), .B(wide_inverted), .Y());
  sg13g2_nand2_1 wide_load_b4 (.A(wide_inverted), .B(wide_inverted), .Y());
  sg13g2_nand2_1 wide_load_b5 (.A(wide_inverted), .B(wide_inverted), .Y());
  sg13g2_nand2_1 wide_load_b6 (.A(wide_inverted), .B(wide_inverted), .Y());
  sg13g2_sdfrbpq_1 \u_lane1.u_fetch.narrow_q$_DFF_P_  (.CLK(clk_core), .D(data_in), .RESET_B(rst_core_n), .SCD(data_in), .SCE(scan_en), .Q(narrow_q));
  sg13g2_nand2_1 narrow_load0 (.A(narrow_q), .B(narrow_q), .Y());
  sg13g2_nand2_1 narrow_load1 (.A(narrow_q), .B(narrow_q), .Y());
  sg13g2_sdfrbpq_1 \u_output_queue.queue_q$_DFF_P_  (.CLK(clk_core), .D(data_in), .RESET_B(rst_core_n), .SCD(narrow_q), .SCE(scan_en), .Q(queue_q));
  sg13g2_nand2_1 queue_load0 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load1 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load2 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load3 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load4 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load5 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load6 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load7 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load8 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load9 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load10 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load11 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load12 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load13 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load14 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load15 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load16 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load17 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load18 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_nand2_1 queue_load19 (.A(queue_q), .B(queue_q), .Y());
  sg13g2_buf_2 out_buffer (.A(queue_q), .X(data_out));

endmodule
