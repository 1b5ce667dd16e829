// ============================================================================
// rja_sync_models.sv
// Metastable first stages around the real synchronizers
// ============================================================================

// Real synchronizers, elaborated alone from rja_sync_copies.sv
(* blackbox *)
module rja_sync2_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q,
  output logic stage
);
endmodule

(* blackbox *)
module rja_sync2_pointer
  import rja_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [FIFO_PTR_BITS-1:0] d,
  output logic [FIFO_PTR_BITS-1:0] q,
  output logic [FIFO_PTR_BITS-1:0] stage
);
endmodule

(* blackbox *)
module rja_reset_sync_async (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n,
  output logic [1:0] stage
);
endmodule

(* blackbox *)
module rja_reset_sync_sampled (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n,
  output logic [1:0] stage
);
endmodule

module rja_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The proof script makes step the solver's clock and late an input of
  // the harness, free in every step.
  (* gclk *)        logic             step;
  (* free_choice *) logic [WIDTH-1:0] late;
  // First stage of the real module, for the invariants of the proof
  logic [WIDTH-1:0] stage;
  logic [WIDTH-1:0] d_prior;
  logic [WIDTH-1:0] d_seen;

  always_ff @(posedge step) begin
    d_prior <= d;
  end

  // The flop samples the step before its edge, so a bit that changes in
  // that step reaches the first stage as its new or its old value.
  assign d_seen = (d & ~late) | (d_prior & late);

  if (WIDTH == 1) begin : g_bit
    rja_sync2_bit u_rtl (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (d_seen),
      .q     (q),
      .stage (stage)
    );
  end else if (WIDTH == rja_pkg::FIFO_PTR_BITS) begin : g_pointer
    rja_sync2_pointer u_rtl (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (d_seen),
      .q     (q),
      .stage (stage)
    );
  end else begin : g_unknown
    $error("no elaborated copy of rja_sync2 for this width");
  end

endmodule

module rja_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  (* gclk *)        logic step;
  (* free_choice *) logic late;
  logic [1:0]      stage;
  logic            rst_prior_n;
  logic            rst_seen_n;

  always_ff @(posedge step) begin
    rst_prior_n <= rst_in_n;
  end

  // An asynchronous assertion acts at once; only a release may come late
  if (ASYNC_ASSERT) begin : g_async
    assign rst_seen_n = rst_in_n & (rst_prior_n | ~late);

    rja_reset_sync_async u_rtl (
      .clk       (clk),
      .rst_in_n  (rst_seen_n),
      .scan_mode (scan_mode),
      .rst_out_n (rst_out_n),
      .stage     (stage)
    );
  end else begin : g_sampled
    assign rst_seen_n = late ? rst_prior_n : rst_in_n;

    rja_reset_sync_sampled u_rtl (
      .clk       (clk),
      .rst_in_n  (rst_seen_n),
      .scan_mode (scan_mode),
      .rst_out_n (rst_out_n),
      .stage     (stage)
    );
  end

endmodule
