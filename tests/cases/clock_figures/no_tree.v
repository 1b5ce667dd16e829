// ============================================================================
// no_tree.v
// Netlist without a floorplan or a clock tree
// ============================================================================

module inverell_rja (clk_core, clk_fabric, rst_core_n, data_in, data_out);
  input clk_core;
  input clk_fabric;
  input rst_core_n;
  input data_in;
  output data_out;

  wire first_q;

  sg13g2_dfrbpq_1 first (.CLK(clk_core), .D(data_in), .RESET_B(rst_core_n), .Q(first_q));
  sg13g2_dfrbpq_1 second (.CLK(clk_core), .D(first_q), .RESET_B(rst_core_n), .Q(data_out));

endmodule
