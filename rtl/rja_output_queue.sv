// ============================================================================
// rja_output_queue.sv
// Result queue between the lanes and the result link
// ============================================================================

module rja_output_queue
  import rja_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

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
  logic                                  load;
  logic [1:0]                            second_pair;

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

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (res_push[0] && wr_pair == 2'(p)) begin
        slot[2*p]   <= res_beat0[0];
        slot[2*p+1] <= res_beat1[0];
      end else if (res_push[1] && second_pair == 2'(p)) begin
        slot[2*p]   <= res_beat0[1];
        slot[2*p+1] <= res_beat1[1];
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  assign take = res_valid & res_ready;
  assign load = (stored != 4'd0) & (~res_valid | res_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_pair   <= '0;
      rd_slot   <= '0;
      stored    <= '0;
      res_valid <= 1'b0;
      res_last  <= 1'b0;
      obs_done  <= '0;
    end else begin
      wr_pair <= wr_pair + {1'b0, res_push[0]} + {1'b0, res_push[1]};
      stored  <= stored + pushed - {3'd0, load};
      if (load) begin
        rd_slot   <= rd_slot + 3'd1;
        res_valid <= 1'b1;
        res_last  <= rd_slot[0];
      end else if (take) begin
        res_valid <= 1'b0;
      end
      if (take && res_last) begin
        obs_done <= obs_done + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      res_data <= slot[rd_slot];
    end
  end

endmodule
