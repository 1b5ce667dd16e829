// ============================================================================
// netlist.v
// Flat netlist missing a unit and holding a stray one
// ============================================================================

// Lane 1 has no weight unit, and u_spare belongs to no row of the table.
module inverell_rja (clk_core, rst_core_n, data_in, data_out);
  input clk_core;
  input rst_core_n;
  input data_in;
  output data_out;
  wire inverted;
  sg13g2_inv_1 _000001_ (.Y(inverted), .A(data_in));
  sg13g2_dfrbpq_1 \u_lane0.g_mult[0].u_mult.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane0.g_mult[1].u_mult.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane0.g_mult[2].u_mult.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane0.g_mult[3].u_mult.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane0.u_sequencer.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane0.u_fetch.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(inverted), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane0.u_transform.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane0.u_reciprocal.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane0.u_projection.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane0.u_weight.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane0.u_jacobian.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane0.u_jacobian.u_pack.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane1.g_mult[0].u_mult.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane1.g_mult[1].u_mult.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane1.g_mult[2].u_mult.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane1.g_mult[3].u_mult.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane1.u_sequencer.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane1.u_fetch.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane1.u_transform.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane1.u_reciprocal.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane1.u_projection.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane1.u_jacobian.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lane1.u_jacobian.u_pack.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_dispatcher.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_bank_arbiter.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_camera_regs.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_output_queue.value_q$_DFF_PP0_  (.Q(data_out), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_fifo_read.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_host_port.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_reset_control.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_ahb_slave.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_fifo_write.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_pose0.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_pose1.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lmk0.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_lmk1.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_fifo_lo.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_fifo_hi.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_spare.value_q$_DFF_PP0_  (.Q(), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
endmodule
