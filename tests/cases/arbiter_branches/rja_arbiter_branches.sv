// ============================================================================
// rja_arbiter_branches.sv
// Formal harness of the dispatcher and bank arbiter
// ============================================================================

module rja_arbiter_branches
  import rja_pkg::*;
#(
  parameter int REQUEST_GAP    = 16,
  parameter bit START_IN_RESET = 1,
  parameter bit CHECK_CONFLICT = 1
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

  logic       started = 1'b0;
  logic [4:0] since [2];
  logic       host_held;
  logic [1:0] held_bank;

  // A lane that has never requested may do so at once, since the lanes can
  // take any phase after stalls.
  always_ff @(posedge clk) begin
    started   <= 1'b1;
    host_held <= host_req & ~host_grant;
    held_bank <= host_bank;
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

endmodule
