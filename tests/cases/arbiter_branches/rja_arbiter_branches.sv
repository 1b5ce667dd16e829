// ============================================================================
// rja_arbiter_branches.sv
// Formal harness of the dispatcher and bank arbiter
// ============================================================================

module rja_arbiter_branches
  import rja_pkg::*;
#(
  parameter int REQUEST_GAP    = 16,
  parameter bit START_IN_RESET = 1,
  parameter bit CHECK_CONFLICT = 1,
  parameter bit CHECK_REQUESTS = 1,
  parameter bit HOLD_FIFO_HEAD = 0
) (
  input logic                clk,
  input logic                rst_n,
  input logic [1:0]          fetch_want,
  input logic                run,
  input logic                fifo_ready,
  input logic [OBS_BITS-1:0] fifo_q,
  input logic                host_req,
  input logic [1:0]          host_bank,
  input logic [7:0]          host_addr,
  input logic                host_write
);

  logic [1:0]            disp_valid;
  logic [1:0]            disp_none;
  logic [OBS_BITS-1:0]   disp_obs;
  logic [CAM_BITS-1:0]   disp_cam;
  logic                  pop;
  logic [1:0]            fetch_load;
  logic [6:0]            fetch_keyframe;
  logic [8:0]            fetch_landmark;
  logic                  host_grant;
  logic                  host_done;
  logic [BANKS-1:0]      bank_men;
  logic [BANKS-1:0]      bank_wen;
  logic [BANKS-1:0]      bank_ren;
  logic [BANKS-1:0][7:0] bank_addr;
  logic [1:0]            pose_q_valid;
  logic [1:0][1:0]       pose_q_word;
  logic [1:0]            lmk_q_valid;

  // ==========================================================================
  // Design under proof
  // ==========================================================================

  rja_dispatcher u_dispatcher (
    .clk            (clk),
    .rst_n          (rst_n),
    .fetch_want     (fetch_want),
    .disp_valid     (disp_valid),
    .disp_none      (disp_none),
    .disp_obs       (disp_obs),
    .disp_cam       (disp_cam),
    .run            (run),
    .fifo_ready     (fifo_ready),
    .pop            (pop),
    .fifo_q         (fifo_q),
    .camera         ('0),
    .fetch_load     (fetch_load),
    .fetch_keyframe (fetch_keyframe),
    .fetch_landmark (fetch_landmark)
  );

  rja_bank_arbiter u_bank_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .fetch_load     (fetch_load),
    .fetch_keyframe (fetch_keyframe),
    .fetch_landmark (fetch_landmark),
    .host_req       (host_req),
    .host_bank      (host_bank),
    .host_addr      (host_addr),
    .host_write     (host_write),
    .host_grant     (host_grant),
    .host_done      (host_done),
    .bank_men       (bank_men),
    .bank_wen       (bank_wen),
    .bank_ren       (bank_ren),
    .bank_addr      (bank_addr),
    .pose_q_valid   (pose_q_valid),
    .pose_q_word    (pose_q_word),
    .lmk_q_valid    (lmk_q_valid)
  );

  // ==========================================================================
  // Legal inputs
  // ==========================================================================

  logic                started = 1'b0;
  logic [4:0]          since [2];
  logic                host_held;
  logic [1:0]          held_bank;
  logic                row_was_taken;
  logic [OBS_BITS-1:0] last_fifo_q;

  // A lane that has never requested may do so at once, since the lanes can
  // take any phase after stalls.
  always_ff @(posedge clk) begin
    started       <= 1'b1;
    host_held     <= host_req & ~host_grant;
    held_bank     <= host_bank;
    row_was_taken <= |fetch_load;
    last_fifo_q   <= fifo_q;
    for (int lane = 0; lane < 2; lane++) begin
      if (!started) begin
        since[lane] <= '1;
      end else if (fetch_want[lane]) begin
        since[lane] <= '0;
      end else if (since[lane] != '1) begin
        since[lane] <= since[lane] + 5'd1;
      end
    end
  end

  always_comb begin
    assume (rst_n == (started || !START_IN_RESET));
    if (started) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (fetch_want[lane]) begin
          assume (since[lane] >= 5'(REQUEST_GAP - 1));
        end
      end
      if (host_held) begin
        assume (host_req && host_bank == held_bank);
      end
      // The FIFO's capture row shows the head entry, which moves only after
      // a take. The proof leaves the row free, while a failing task can hold
      // it so that its trace shows only rows the FIFO can present.
      if (HOLD_FIFO_HEAD && !row_was_taken) begin
        assume (fifo_q == last_fifo_q);
      end
    end
  end

  // ==========================================================================
  // Branches never taken
  // ==========================================================================

  always_comb begin
    if (rst_n) begin
      if (CHECK_CONFLICT) begin
        assert (u_bank_arbiter.conflict == '0);
      end
      assert (!(u_bank_arbiter.host_take[BANK_LMK0] && |u_bank_arbiter.lane_cand[BANK_LMK0]));
      assert (!(u_bank_arbiter.host_take[BANK_LMK1] && |u_bank_arbiter.lane_cand[BANK_LMK1]));
    end
  end

  // ==========================================================================
  // Requests served from the observation taken
  // ==========================================================================

  logic [1:0][6:0]  taken_keyframe;
  logic [1:0][8:0]  taken_landmark;
  logic [BANKS-1:0] grant;
  logic [BANKS-1:0] grant_lane;
  logic [1:0][2:0]  pose_words;
  logic [1:0][7:0]  pose_expect;
  logic [1:0]       lmk_due;
  logic [1:0][7:0]  lmk_expect;

  assign grant      = u_bank_arbiter.lane_start;
  assign grant_lane = u_bank_arbiter.start_lane;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (fetch_load[lane]) begin
        taken_keyframe[lane] <= fetch_keyframe;
        taken_landmark[lane] <= fetch_landmark;
      end
    end
  end

  // Bank cycles still due for each grant
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        pose_words[b] <= '0;
      end else if (grant[BANK_POSE0 + b]) begin
        pose_words[b]  <= 3'(POSE_WORDS);
        pose_expect[b] <= {taken_keyframe[grant_lane[BANK_POSE0 + b]][6:1], 2'd0};
      end else if (pose_words[b] != '0) begin
        pose_words[b]  <= pose_words[b] - 3'd1;
        pose_expect[b] <= pose_expect[b] + 8'd1;
      end
      lmk_due[b]    <= rst_n & grant[BANK_LMK0 + b];
      lmk_expect[b] <= taken_landmark[grant_lane[BANK_LMK0 + b]][8:1];
    end
  end

  // The bank of a grant is checked in its own cycle, and the read at the pins
  // in each cycle that follows it, so that a host cycle inside a fetch fails.
  always_comb begin
    if (rst_n && CHECK_REQUESTS) begin
      for (int b = 0; b < 2; b++) begin
        if (grant[BANK_POSE0 + b]) begin
          assert (taken_keyframe[grant_lane[BANK_POSE0 + b]][0] == b[0]);
        end
        if (grant[BANK_LMK0 + b]) begin
          assert (taken_landmark[grant_lane[BANK_LMK0 + b]][0] == b[0]);
        end
        if (pose_words[b] != '0) begin
          assert (bank_men[BANK_POSE0 + b] && bank_ren[BANK_POSE0 + b] && !bank_wen[BANK_POSE0 + b]
                  && bank_addr[BANK_POSE0 + b] == pose_expect[b]);
        end
        if (lmk_due[b]) begin
          assert (bank_men[BANK_LMK0 + b] && bank_ren[BANK_LMK0 + b] && !bank_wen[BANK_LMK0 + b]
                  && bank_addr[BANK_LMK0 + b] == lmk_expect[b]);
        end
      end
    end
  end

endmodule
