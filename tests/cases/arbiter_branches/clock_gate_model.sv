// ============================================================================
// clock_gate_model.sv
// Kit clock gate as the arbiter proof sees it
// ============================================================================

// The proof takes every register on its one step clock, so a gate can only
// pass each edge. Behind the dispatcher's gates sit its data registers
// alone (disp_obs, disp_cam and their source row), which no property reads.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused = GATE | SCE;
  assign GCLK   = CLK;

endmodule
