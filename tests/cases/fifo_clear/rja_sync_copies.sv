// ============================================================================
// rja_sync_copies.sv
// Elaborated copies of the synchronizers for the clear proof
// ============================================================================

module rja_sync2_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q,
  output logic stage
);

  // The first stage is read by the invariants of the proof
  assign stage = u_sync.stage;

  rja_sync2 #(.WIDTH(1)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

endmodule

module rja_sync2_pointer
  import rja_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [FIFO_PTR_BITS-1:0] d,
  output logic [FIFO_PTR_BITS-1:0] q,
  output logic [FIFO_PTR_BITS-1:0] stage
);

  assign stage = u_sync.stage;

  rja_sync2 #(.WIDTH(FIFO_PTR_BITS)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

endmodule

module rja_reset_sync_async (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n,
  output logic [1:0] stage
);

  assign stage = u_sync.stage;

  rja_reset_sync #(.ASYNC_ASSERT(1'b1)) u_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_out_n)
  );

endmodule

module rja_reset_sync_sampled (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n,
  output logic [1:0] stage
);

  assign stage = u_sync.stage;

  rja_reset_sync #(.ASYNC_ASSERT(1'b0)) u_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_out_n)
  );

endmodule
