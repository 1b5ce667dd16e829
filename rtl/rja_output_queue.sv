// ============================================================================
// rja_output_queue.sv
// Result queue between the lanes and the result link
// ============================================================================

module rja_output_queue
  import rja_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Lanes, where lane 1 being due never takes room from lane 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                     res_due,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                     res_accept,
  input  logic [1:0]                     res_push,
  input  logic [1:0][BEAT_BITS-1:0]      res_beat0,
  input  logic [1:0][BEAT_BITS-1:0]      res_beat1,

  // Result link
  output logic                           res_valid,
  input  logic                           res_ready,
  output logic                           res_last,
  output logic [BEAT_BITS-1:0]           res_data,

  // Observations sent
  output logic [31:0]                    obs_done
);

  localparam int PAIRS = QUEUE_BEATS / 2;

  logic [QUEUE_BEATS-1:0][BEAT_BITS-1:0] slot;
  logic [1:0]                            wr_pair;
  logic [2:0]                            rd_slot;
  logic [3:0]                            stored;
  logic [3:0]                            used;
  logic [3:0]                            pushed;
  logic                                  take;
  logic                                  output_load;
  logic                                  output_clk;
  logic                                  obs_done_load;
  logic                                  obs_done_clk;
  logic [1:0]                            second_pair;
  logic [PAIRS-1:0]                      pair_from_lane0;
  logic [PAIRS-1:0]                      pair_load;

  // ==========================================================================
  // Room for the results due next cycle
  // ==========================================================================

  // The beats already occupied count the output register and the pushes of
  // this cycle. Beats leaving this cycle are ignored, which keeps res_ready
  // off the path to the lanes' advance enable.
  assign pushed = {1'b0, res_push[0] & res_push[1], res_push[0] ^ res_push[1], 1'b0};
  assign used   = stored + {3'd0, res_valid} + pushed;

  assign res_accept[0] = used <= 4'(QUEUE_BEATS - 2);
  assign res_accept[1] = res_due[0] ? (used <= 4'(QUEUE_BEATS - 4)) : (used <= 4'(QUEUE_BEATS - 2));

  // ==========================================================================
  // Storage, two beats per pair, lane 0 first
  // ==========================================================================

  assign second_pair = res_push[0] ? wr_pair + 2'd1 : wr_pair;

  // The pairs have no reset, so their gates open on a push alone
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic                 pair_clk;
    logic [BEAT_BITS-1:0] beat0_q;
    logic [BEAT_BITS-1:0] beat1_q;

    assign pair_from_lane0[p] = res_push[0] & (wr_pair == 2'(p));
    assign pair_load[p]       = pair_from_lane0[p] | (res_push[1] & (second_pair == 2'(p)));

    rja_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_load[p]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      if (pair_from_lane0[p]) begin
        beat0_q <= res_beat0[0];
        beat1_q <= res_beat1[0];
      end else begin
        beat0_q <= res_beat0[1];
        beat1_q <= res_beat1[1];
      end
    end

    assign slot[2*p]   = beat0_q;
    assign slot[2*p+1] = beat1_q;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  assign take = res_valid & res_ready;

  // res_ready arrives 3.0 ns into the cycle and reaches the enable of the
  // output gate through this OR and AND alone, so that the enable settles
  // within half the period.
  assign output_load = (stored != 4'd0) & (~res_valid | res_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_pair   <= '0;
      rd_slot   <= '0;
      stored    <= '0;
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end else begin
      wr_pair <= wr_pair + {1'b0, res_push[0]} + {1'b0, res_push[1]};
      stored  <= stored + pushed - {3'd0, output_load};
      if (output_load) begin
        rd_slot   <= rd_slot + 3'd1;
        res_valid <= 1'b1;
        res_last  <= rd_slot[0];
      end else if (take) begin
        res_valid <= 1'b0;
      end
    end
  end

  // Output data, without a reset
  rja_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= slot[rd_slot];
  end

  // ==========================================================================
  // Observations sent
  // ==========================================================================

  // The count has a reset, so its gate also opens while the reset is
  // asserted. res_ready takes the same two gates to this enable as to the
  // output load.
  assign obs_done_load = (take & res_last) | ~rst_n;

  rja_clock_gate u_gate_obs_done (
    .clk         (clk),
    .enable      (obs_done_load),
    .test_enable (scan_en),
    .gated_clk   (obs_done_clk)
  );

  always_ff @(posedge obs_done_clk or negedge rst_n) begin
    if (!rst_n) begin
      obs_done <= '0;
    end else begin
      obs_done <= obs_done + 32'd1;
    end
  end

endmodule
