// ============================================================================
// rja_reset_control.sv
// Reset synchronizers and cross-domain reset copies
// ============================================================================

module rja_reset_control (
  input  logic clk_core,
  input  logic clk_fabric,
  input  logic rst_core_n,
  input  logic rst_fabric_n,
  input  logic scan_mode,

  // Compute domain
  output logic core_rst_n,
  output logic core_edge_rst_n,
  output logic core_hold_n,
  output logic core_both_rst_n,

  // Fabric domain
  output logic fabric_core_rst_n,
  output logic fabric_ptr_rst_n,
  output logic fabric_hold_n
);

  // Clears the bank ports and also feeds the hold register
  /* verilator lint_off SYNCASYNCNET */
  logic core_pin_n;
  /* verilator lint_on SYNCASYNCNET */
  logic core_fabric_n;
  logic fabric_pin_n;
  logic core_hold_q;
  logic core_both_q;
  logic fabric_ptr_q;
  logic fabric_hold_q;

  // ==========================================================================
  // Compute domain
  // ==========================================================================

  rja_reset_sync #(.ASYNC_ASSERT(1'b1)) u_core_rst (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  rja_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_edge (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_pin_n)
  );

  rja_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_fabric (
    .clk       (clk_core),
    .rst_in_n  (rst_fabric_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_fabric_n)
  );

  // Either reset, and both resets together
  always_ff @(posedge clk_core) begin
    core_hold_q <= core_pin_n & core_fabric_n;
    core_both_q <= core_pin_n | core_fabric_n;
  end

  assign core_edge_rst_n = core_pin_n;
  assign core_hold_n     = scan_mode ? (rst_core_n & rst_fabric_n) : core_hold_q;
  assign core_both_rst_n = scan_mode ? (rst_core_n | rst_fabric_n) : core_both_q;

  // ==========================================================================
  // Fabric domain
  // ==========================================================================

  rja_reset_sync #(.ASYNC_ASSERT(1'b0)) u_fabric_core (
    .clk       (clk_fabric),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_core_rst_n)
  );

  rja_reset_sync #(.ASYNC_ASSERT(1'b0)) u_fabric_edge (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_pin_n)
  );

  // The write pointer is cleared two fabric edges into a fabric reset, when
  // the compute side (four compute edges at the nominal clocks) already
  // holds its copy, and is released with the pin so that a write in the
  // first cycle after the reset counts. The read pointer copy stays held
  // until the compute side has moved its pointer to zero at the end of its
  // own hold.
  always_ff @(posedge clk_fabric) begin
    fabric_ptr_q  <= fabric_core_rst_n & (rst_fabric_n | fabric_pin_n);
    fabric_hold_q <= fabric_core_rst_n & fabric_pin_n;
  end

  assign fabric_ptr_rst_n = scan_mode ? (rst_core_n & rst_fabric_n) : fabric_ptr_q;
  assign fabric_hold_n    = scan_mode ? (rst_core_n & rst_fabric_n) : fabric_hold_q;

endmodule
