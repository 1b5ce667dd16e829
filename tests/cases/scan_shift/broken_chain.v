// ============================================================================
// broken_chain.v
// Small scan netlist with a broken and an empty chain
// ============================================================================

// Chain 2 skips its first flop and chain 5 holds no flop at all.
module inverell_rja (clk_core, clk_fabric, rst_core_n, rst_fabric_n, scan_en, scan_mode,
  scan_in, scan_out, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata,
  ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata, res_valid, res_ready, res_last, res_data);
  input clk_core;
  input clk_fabric;
  input rst_core_n;
  input rst_fabric_n;
  input scan_en;
  input scan_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input ahb_hsel;
  input [13:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output ahb_hreadyout;
  output ahb_hresp;
  output [31:0] ahb_hrdata;
  output res_valid;
  input res_ready;
  output res_last;
  output [191:0] res_data;

  wire chain0_q0;
  wire chain0_q1;
  wire chain0_q2;
  wire chain1_q0;
  wire chain1_q1;
  wire chain1_q2;
  wire chain2_q0;
  wire chain2_q1;
  wire chain2_q2;
  wire chain3_q0;
  wire chain3_q1;
  wire chain3_q2;
  wire chain4_q0;
  wire chain4_q1;
  wire chain4_q2;
  wire chain6_q0;
  wire chain6_q1;
  wire chain6_q2;
  wire chain7_q0;
  wire chain7_q1;
  wire chain7_q2;

  sg13g2_sdfrbpq_1 chain0_flop0 (.CLK(clk_fabric), .D(chain0_q0), .RESET_B(rst_core_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_q0));
  sg13g2_sdfrbpq_1 chain0_flop1 (.CLK(clk_fabric), .D(chain0_q1), .RESET_B(rst_core_n), .SCD(chain0_q0), .SCE(scan_en), .Q(chain0_q1));
  sg13g2_sdfrbpq_1 chain0_flop2 (.CLK(clk_fabric), .D(chain0_q2), .RESET_B(rst_core_n), .SCD(chain0_q1), .SCE(scan_en), .Q(chain0_q2));
  sg13g2_buf_2 chain0_out (.A(chain0_q2), .X(scan_out[0]));
  sg13g2_sdfrbpq_1 chain1_flop0 (.CLK(clk_core), .D(chain1_q0), .RESET_B(rst_core_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_q0));
  sg13g2_sdfrbpq_1 chain1_flop1 (.CLK(clk_core), .D(chain1_q1), .RESET_B(rst_core_n), .SCD(chain1_q0), .SCE(scan_en), .Q(chain1_q1));
  sg13g2_sdfrbpq_1 chain1_flop2 (.CLK(clk_core), .D(chain1_q2), .RESET_B(rst_core_n), .SCD(chain1_q1), .SCE(scan_en), .Q(chain1_q2));
  sg13g2_buf_2 chain1_out (.A(chain1_q2), .X(scan_out[1]));
  sg13g2_sdfrbpq_1 chain2_flop0 (.CLK(clk_core), .D(chain2_q0), .RESET_B(rst_core_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_q0));
  sg13g2_sdfrbpq_1 chain2_flop1 (.CLK(clk_core), .D(chain2_q1), .RESET_B(rst_core_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_q1));
  sg13g2_sdfrbpq_1 chain2_flop2 (.CLK(clk_core), .D(chain2_q2), .RESET_B(rst_core_n), .SCD(chain2_q1), .SCE(scan_en), .Q(chain2_q2));
  sg13g2_buf_2 chain2_out (.A(chain2_q2), .X(scan_out[2]));
  sg13g2_sdfrbpq_1 chain3_flop0 (.CLK(clk_core), .D(chain3_q0), .RESET_B(rst_core_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3_q0));
  sg13g2_sdfrbpq_1 chain3_flop1 (.CLK(clk_core), .D(chain3_q1), .RESET_B(rst_core_n), .SCD(chain3_q0), .SCE(scan_en), .Q(chain3_q1));
  sg13g2_sdfrbpq_1 chain3_flop2 (.CLK(clk_core), .D(chain3_q2), .RESET_B(rst_core_n), .SCD(chain3_q1), .SCE(scan_en), .Q(chain3_q2));
  sg13g2_buf_2 chain3_out (.A(chain3_q2), .X(scan_out[3]));
  sg13g2_sdfrbpq_1 chain4_flop0 (.CLK(clk_core), .D(chain4_q0), .RESET_B(rst_core_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain4_q0));
  sg13g2_sdfrbpq_1 chain4_flop1 (.CLK(clk_core), .D(chain4_q1), .RESET_B(rst_core_n), .SCD(chain4_q0), .SCE(scan_en), .Q(chain4_q1));
  sg13g2_sdfrbpq_1 chain4_flop2 (.CLK(clk_core), .D(chain4_q2), .RESET_B(rst_core_n), .SCD(chain4_q1), .SCE(scan_en), .Q(chain4_q2));
  sg13g2_buf_2 chain4_out (.A(chain4_q2), .X(scan_out[4]));
  sg13g2_buf_2 chain5_out (.A(scan_in[5]), .X(scan_out[5]));
  sg13g2_sdfrbpq_1 chain6_flop0 (.CLK(clk_core), .D(chain6_q0), .RESET_B(rst_core_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain6_q0));
  sg13g2_sdfrbpq_1 chain6_flop1 (.CLK(clk_core), .D(chain6_q1), .RESET_B(rst_core_n), .SCD(chain6_q0), .SCE(scan_en), .Q(chain6_q1));
  sg13g2_sdfrbpq_1 chain6_flop2 (.CLK(clk_core), .D(chain6_q2), .RESET_B(rst_core_n), .SCD(chain6_q1), .SCE(scan_en), .Q(chain6_q2));
  sg13g2_buf_2 chain6_out (.A(chain6_q2), .X(scan_out[6]));
  sg13g2_sdfrbpq_1 chain7_flop0 (.CLK(clk_core), .D(chain7_q0), .RESET_B(rst_core_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain7_q0));
  sg13g2_sdfrbpq_1 chain7_flop1 (.CLK(clk_core), .D(chain7_q1), .RESET_B(rst_core_n), .SCD(chain7_q0), .SCE(scan_en), .Q(chain7_q1));
  sg13g2_sdfrbpq_1 chain7_flop2 (.CLK(clk_core), .D(chain7_q2), .RESET_B(rst_core_n), .SCD(chain7_q1), .SCE(scan_en), .Q(chain7_q2));
  sg13g2_buf_2 chain7_out (.A(chain7_q2), .X(scan_out[7]));

endmodule
