// ============================================================================
// rja_bank_arbiter.sv
// Arbiter of the four table banks
// ============================================================================

module rja_bank_arbiter
  import rja_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Lane fetches from the dispatcher
  input  logic [1:0]            fetch_load,
  input  logic [6:0]            fetch_keyframe,
  input  logic [8:0]            fetch_landmark,

  // Host access
  input  logic                  host_req,
  input  logic [1:0]            host_bank,
  input  logic [7:0]            host_addr,
  input  logic                  host_write,
  output logic                  host_grant,
  output logic                  host_done,

  // Bank ports
  output logic [BANKS-1:0]      bank_men,
  output logic [BANKS-1:0]      bank_wen,
  output logic [BANKS-1:0]      bank_ren,
  output logic [BANKS-1:0][7:0] bank_addr,

  // Capture row strobes of each lane
  output logic [1:0]            pose_q_valid,
  output logic [1:0][1:0]       pose_q_word,
  output logic [1:0]            lmk_q_valid
);

  // A lane may start a pose fetch only if the host, when waiting, would still
  // get the bank within HOST_WAIT_MAX lane cycles after it.
  localparam logic [3:0] POSE_FORCE = 4'(HOST_WAIT_MAX - POSE_WORDS + 1);
  localparam logic [3:0] LMK_FORCE  = 4'(HOST_WAIT_MAX);

  // Waiting lane requests
  logic [1:0]            pose_pend;
  logic [1:0]            pose_sel;
  logic [1:0][5:0]       pose_base;
  logic [1:0]            lmk_pend;
  logic [1:0]            lmk_sel;
  logic [1:0][7:0]       lmk_addr;

  // Pose fetches in progress
  logic [1:0]            busy;
  logic [1:0]            owner;
  logic [1:0][5:0]       base;
  logic [1:0][1:0]       word;

  logic                  last_loser;
  logic [3:0]            host_wait;

  // Decisions
  logic [BANKS-1:0][1:0] lane_cand;
  logic [BANKS-1:0]      host_cand;
  logic [BANKS-1:0]      bank_free;
  logic [BANKS-1:0]      host_force;
  logic [BANKS-1:0]      host_take;
  logic [BANKS-1:0]      lane_start;
  logic [BANKS-1:0]      conflict;
  logic [BANKS-1:0]      start_lane;
  logic [1:0]            pose_grant;
  logic [1:0]            lmk_grant;

  // Capture tags
  logic [BANKS-1:0]      pin_lane;
  logic [BANKS-1:0]      pin_host;
  logic [BANKS-1:0]      pin_owner;
  logic [1:0][1:0]       pin_word;
  logic [BANKS-1:0]      out_lane;
  logic [BANKS-1:0]      out_host;
  logic [BANKS-1:0]      out_owner;
  logic [1:0][1:0]       out_word;

  // ==========================================================================
  // Waiting requests
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pose_pend <= '0;
      lmk_pend  <= '0;
    end else begin
      pose_pend <= fetch_load | (pose_pend & ~pose_grant);
      lmk_pend  <= fetch_load | (lmk_pend & ~lmk_grant);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (fetch_load[lane]) begin
        pose_sel[lane]  <= fetch_keyframe[0];
        pose_base[lane] <= fetch_keyframe[6:1];
        lmk_sel[lane]   <= fetch_landmark[0];
        lmk_addr[lane]  <= fetch_landmark[8:1];
      end
    end
  end

  // ==========================================================================
  // Decision of each bank
  // ==========================================================================

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lane_cand[BANK_POSE0 + b] = pose_pend & (b == 0 ? ~pose_sel : pose_sel);
      lane_cand[BANK_LMK0 + b]  = lmk_pend & (b == 0 ? ~lmk_sel : lmk_sel);
      bank_free[BANK_POSE0 + b] = ~busy[b];
      bank_free[BANK_LMK0 + b]  = 1'b1;
      host_force[BANK_POSE0 + b] = host_wait >= POSE_FORCE;
      host_force[BANK_LMK0 + b]  = host_wait >= LMK_FORCE;
    end
    for (int k = 0; k < BANKS; k++) begin
      host_cand[k]  = host_req & (host_bank == 2'(k));
      host_take[k]  = bank_free[k] & host_cand[k] & (host_force[k] | ~|lane_cand[k]);
      lane_start[k] = bank_free[k] & |lane_cand[k] & ~host_take[k];
      conflict[k]   = lane_start[k] & &lane_cand[k];
      start_lane[k] = conflict[k] ? last_loser : lane_cand[k][1];
    end
    for (int lane = 0; lane < 2; lane++) begin
      pose_grant[lane] = (lane_start[BANK_POSE0] & (start_lane[BANK_POSE0] == lane[0]))
                       | (lane_start[BANK_POSE1] & (start_lane[BANK_POSE1] == lane[0]));
      lmk_grant[lane]  = (lane_start[BANK_LMK0] & (start_lane[BANK_LMK0] == lane[0]))
                       | (lane_start[BANK_LMK1] & (start_lane[BANK_LMK1] == lane[0]));
    end
  end

  assign host_grant = |host_take;

  // The lane that lost a conflict wins the next one, on any bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_loser <= 1'b0;
      host_wait  <= '0;
    end else begin
      if (|conflict) begin
        last_loser <= ~last_loser;
      end
      if (!host_req || host_grant) begin
        host_wait <= '0;
      end else begin
        host_wait <= host_wait + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Pose fetches, four consecutive words
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (busy[b]) begin
          busy[b] <= word[b] != 2'd3;
        end else begin
          busy[b] <= lane_start[BANK_POSE0 + b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (busy[b]) begin
        word[b] <= word[b] + 2'd1;
      end else begin
        word[b]  <= 2'd1;
        owner[b] <= start_lane[BANK_POSE0 + b];
        base[b]  <= pose_base[start_lane[BANK_POSE0 + b]];
      end
    end
  end

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= '0;
      bank_wen <= '0;
      bank_ren <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        bank_men[k] <= host_take[k] | lane_start[k] | ~bank_free[k];
        bank_wen[k] <= host_take[k] & host_write;
        bank_ren[k] <= (host_take[k] & ~host_write) | lane_start[k] | ~bank_free[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (host_take[BANK_POSE0 + b]) begin
        bank_addr[BANK_POSE0 + b] <= host_addr;
      end else if (busy[b]) begin
        bank_addr[BANK_POSE0 + b] <= {base[b], word[b]};
      end else begin
        bank_addr[BANK_POSE0 + b] <= {pose_base[start_lane[BANK_POSE0 + b]], 2'd0};
      end
      if (host_take[BANK_LMK0 + b]) begin
        bank_addr[BANK_LMK0 + b] <= host_addr;
      end else begin
        bank_addr[BANK_LMK0 + b] <= lmk_addr[start_lane[BANK_LMK0 + b]];
      end
    end
  end

  // ==========================================================================
  // Capture strobes, two cycles behind the ports
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_lane     <= '0;
      pin_host     <= '0;
      out_lane     <= '0;
      out_host     <= '0;
      pose_q_valid <= '0;
      lmk_q_valid  <= '0;
      host_done    <= 1'b0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        pin_lane[k] <= lane_start[k] | ~bank_free[k];
        pin_host[k] <= host_take[k];
      end
      out_lane <= pin_lane;
      out_host <= pin_host;
      for (int lane = 0; lane < 2; lane++) begin
        pose_q_valid[lane] <= (out_lane[BANK_POSE0] & (out_owner[BANK_POSE0] == lane[0]))
                            | (out_lane[BANK_POSE1] & (out_owner[BANK_POSE1] == lane[0]));
        lmk_q_valid[lane]  <= (out_lane[BANK_LMK0] & (out_owner[BANK_LMK0] == lane[0]))
                            | (out_lane[BANK_LMK1] & (out_owner[BANK_LMK1] == lane[0]));
      end
      host_done <= |out_host;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (busy[b]) begin
        pin_owner[BANK_POSE0 + b] <= owner[b];
        pin_word[b]               <= word[b];
      end else begin
        pin_owner[BANK_POSE0 + b] <= start_lane[BANK_POSE0 + b];
        pin_word[b]               <= 2'd0;
      end
      pin_owner[BANK_LMK0 + b] <= start_lane[BANK_LMK0 + b];
    end
    out_owner <= pin_owner;
    out_word  <= pin_word;
    for (int lane = 0; lane < 2; lane++) begin
      if (out_lane[BANK_POSE0] && out_owner[BANK_POSE0] == lane[0]) begin
        pose_q_word[lane] <= out_word[0];
      end else begin
        pose_q_word[lane] <= out_word[1];
      end
    end
  end

  // One fetch of each lane waits at a time
  assert property (@(posedge clk) disable iff (!rst_n) !(|(fetch_load & (pose_pend | lmk_pend))));

endmodule
