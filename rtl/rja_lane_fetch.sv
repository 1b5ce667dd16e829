// ============================================================================
// rja_lane_fetch.sv
// Observation fetch and operand records of the lane
// ============================================================================

module rja_lane_fetch
  import rja_pkg::*;
  import rja_schedule_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [1:0]           fetch_request,
  input  logic                 advance,
  input  logic                 boundary,
  output logic                 fill_ready,
  output logic                 dispatched,

  input  logic                 disp_valid,
  input  logic                 disp_none,
  // Reserved bits of the entry and of the landmark word are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [OBS_BITS-1:0]  disp_obs,
  input  logic [CAM_BITS-1:0]  disp_cam,
  input  logic [WORD_BITS-1:0] pose0_q,
  input  logic [WORD_BITS-1:0] pose1_q,
  input  logic [WORD_BITS-1:0] lmk0_q,
  input  logic [WORD_BITS-1:0] lmk1_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 pose_q_valid,
  input  logic [1:0]           pose_q_word,
  input  logic                 lmk_q_valid,

  output logic [BUS_BITS-1:0]  source [SOURCE_MAX]
);

  localparam int V         = LANE_MULTIPLIERS - MULT_MIN;
  localparam int EVENTS    = 6;
  localparam int SELECTORS = 12;
  localparam int VIEW_BITS = 12;

  // --------------------------------------------------------------------------
  // Fill state of the record of the next interval
  // --------------------------------------------------------------------------

  logic       wait_dispatch_q;
  logic       need_landmark_q;
  logic [3:0] need_pose_q;
  logic       wait_dispatch_d;
  logic       need_landmark_d;
  logic [3:0] need_pose_d;
  logic [3:0] pose_strobe;

  assign pose_strobe     = {4{pose_q_valid}} & (4'b0001 << pose_q_word);
  assign wait_dispatch_d = fetch_request[0] | (wait_dispatch_q & ~disp_valid & ~disp_none);
  assign need_landmark_d = disp_valid | (need_landmark_q & ~lmk_q_valid);
  assign need_pose_d     = {4{disp_valid}} | (need_pose_q & ~pose_strobe);
  assign fill_ready      = ~wait_dispatch_d & ~need_landmark_d & ~|need_pose_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_dispatch_q <= 1'b0;
      need_landmark_q <= 1'b0;
      need_pose_q     <= '0;
    end else begin
      wait_dispatch_q <= wait_dispatch_d;
      need_landmark_q <= need_landmark_d;
      need_pose_q     <= need_pose_d;
    end
  end

  // The dispatcher answers four or five cycles after the request, so this
  // bit has settled several cycles before slot 0, where the sequencer takes
  // it as the live bit of the observation that starts.
  logic dispatched_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatched_q <= 1'b0;
    end else if (disp_valid) begin
      dispatched_q <= 1'b1;
    end else if (fetch_request[0]) begin
      dispatched_q <= 1'b0;
    end
  end

  assign dispatched = dispatched_q;

  // Bank selects, replicated so that each drives a part of the word
  logic [SELECTORS-1:0] keyframe_odd_q;
  logic [SELECTORS-1:0] landmark_odd_q;

  always_ff @(posedge clk) begin
    if (disp_valid) begin
      keyframe_odd_q <= {SELECTORS{disp_obs[OBS_KEYFRAME]}};
      landmark_odd_q <= {SELECTORS{disp_obs[OBS_LANDMARK]}};
    end
  end

  logic [WORD_BITS-1:0] pose_word;
  logic [59:0]          landmark_word;

  for (genvar i = 0; i < SELECTORS; i++) begin : g_select
    localparam int LOW          = i * WORD_BITS / SELECTORS;
    localparam int LEN          = (i + 1) * WORD_BITS / SELECTORS - LOW;
    localparam int LANDMARK_LOW = i * 60 / SELECTORS;
    localparam int LANDMARK_LEN = (i + 1) * 60 / SELECTORS - LANDMARK_LOW;
    assign pose_word[LOW +: LEN] = keyframe_odd_q[i] ? pose1_q[LOW +: LEN] : pose0_q[LOW +: LEN];
    assign landmark_word[LANDMARK_LOW +: LANDMARK_LEN] =
      landmark_odd_q[i] ? lmk1_q[LANDMARK_LOW +: LANDMARK_LEN] : lmk0_q[LANDMARK_LOW +: LANDMARK_LEN];
  end

  // --------------------------------------------------------------------------
  // Field data of each fill event
  // --------------------------------------------------------------------------

  logic [15:0]  measured_u;
  logic [15:0]  measured_v;
  logic [15:0]  p1;
  logic [15:0]  p2;
  logic [19:0]  fill_data [FIELDS];
  logic [EVENTS-1:0] event_strobe;

  assign measured_u = disp_obs[15:0];
  assign measured_v = disp_obs[31:16];
  assign p1         = disp_cam[CAM_P1 +: 16];
  assign p2         = disp_cam[CAM_P2 +: 16];

  always_comb begin
    fill_data = '{default: '0};

    fill_data[F_px]       = landmark_word[19:0];
    fill_data[F_py]       = landmark_word[39:20];
    fill_data[F_pz]       = landmark_word[59:40];

    fill_data[F_r00]      = 20'(pose_word[15:0]);
    fill_data[F_r01]      = 20'(pose_word[31:16]);
    fill_data[F_r02]      = 20'(pose_word[47:32]);
    fill_data[F_r10]      = 20'(pose_word[63:48]);
    fill_data[F_r11]      = 20'(pose_word[15:0]);
    fill_data[F_r12]      = 20'(pose_word[31:16]);
    fill_data[F_r20]      = 20'(pose_word[47:32]);
    fill_data[F_r21]      = 20'(pose_word[63:48]);
    fill_data[F_r22]      = 20'(pose_word[15:0]);
    fill_data[F_tx]       = pose_word[35:16];
    fill_data[F_ty]       = pose_word[55:36];
    fill_data[F_tz]       = pose_word[19:0];

    fill_data[F_du]       = 20'({1'b0, measured_u} - {1'b0, disp_cam[CAM_CX +: 16]});
    fill_data[F_dv]       = 20'({1'b0, measured_v} - {1'b0, disp_cam[CAM_CY +: 16]});
    fill_data[F_fx]       = 20'(disp_cam[CAM_FX +: 16]);
    fill_data[F_fy]       = 20'(disp_cam[CAM_FY +: 16]);
    fill_data[F_k1]       = 20'(disp_cam[CAM_K1 +: 16]);
    fill_data[F_k2]       = 20'(disp_cam[CAM_K2 +: 16]);
    fill_data[F_p1]       = 20'(p1);
    fill_data[F_p2]       = 20'(p2);
    fill_data[F_p1x3]     = 20'({{2{p1[15]}}, p1} + {p1[15], p1, 1'b0});
    fill_data[F_p2x3]     = 20'({{2{p2[15]}}, p2} + {p2[15], p2, 1'b0});
    fill_data[F_rscale]   = 20'(disp_cam[CAM_RSCALE +: 17]);
    fill_data[F_qone]     = 20'({disp_cam[CAM_CAUCHY], 14'h0});
    fill_data[F_cauchy]   = 20'(disp_cam[CAM_CAUCHY]);
    fill_data[F_mindepth] = 20'(disp_cam[CAM_MINDEPTH +: 19]);
    fill_data[F_landmark] = 20'(disp_obs[OBS_LANDMARK +: 9]);
    fill_data[F_keyframe] = 20'(disp_obs[OBS_KEYFRAME +: 7]);
    fill_data[F_camera]   = 20'(disp_obs[OBS_CAMERA +: 2]);
  end

  assign event_strobe = {pose_strobe, lmk_q_valid, disp_valid};

  // --------------------------------------------------------------------------
  // Record pointers
  // --------------------------------------------------------------------------

  // The record of the next interval is fixed when the fetch is requested,
  // because a late fill can still arrive after the interval boundary. The
  // pointers have a reset, so their gate also opens while it is asserted.
  logic pointer_enable;
  logic pointer_clk;

  assign pointer_enable = (advance & boundary) | ~rst_n;

  rja_clock_gate u_gate_pointer (
    .clk         (clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  function automatic logic [DEPTH_MAX-1:0] rotate(logic [DEPTH_MAX-1:0] pointer, int depth);
    logic [DEPTH_MAX-1:0] mask;
    mask = DEPTH_MAX'((1 << depth) - 1);
    return ((pointer << 1) | (pointer >> (depth - 1))) & mask;
  endfunction

  logic [DEPTH_MAX-1:0] current_q [DEPTH_MAX + 1];
  logic [DEPTH_MAX-1:0] fill_q [DEPTH_MAX + 1];

  // Each fill pointer takes the request copy of its depth's parity; the wait
  // state takes copy 0 and the presence bits copy 1.
  for (genvar k = 1; k <= DEPTH_MAX; k++) begin : g_depth
    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        current_q[k] <= DEPTH_MAX'(1);
      end else begin
        current_q[k] <= rotate(current_q[k], k);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_q[k] <= DEPTH_MAX'(1);
      end else if (fetch_request[k % 2]) begin
        fill_q[k] <= rotate(current_q[k], k);
      end
    end
  end

  assign current_q[0] = '0;
  assign fill_q[0]    = '0;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  function automatic bit event_used(int fill_event, int depth);
    for (int f = 0; f < FIELDS; f++) begin
      if (f != F_present && FIELD_EVENT[f] == fill_event && field_depth(V, f) == depth) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // One clock gate for the fields of each fill event, depth and record
  logic fill_clk [EVENTS][DEPTH_MAX + 1][DEPTH_MAX];

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    for (genvar k = 0; k <= DEPTH_MAX; k++) begin : g_depth
      for (genvar r = 0; r < DEPTH_MAX; r++) begin : g_record
        if (k > 0 && r < k && event_used(e, k)) begin : g_gate
          rja_clock_gate u_gate (
            .clk         (clk),
            .enable      (event_strobe[e] & fill_q[k][r]),
            .test_enable (scan_en),
            .gated_clk   (fill_clk[e][k][r])
          );
        end else begin : g_none
          assign fill_clk[e][k][r] = 1'b0;
        end
      end
    end
  end

  logic [19:0] record_q [FIELDS][DEPTH_MAX];

  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    localparam int BITS  = FIELD_BITS[f];
    localparam int DEPTH = field_depth(V, f);

    for (genvar r = 0; r < DEPTH; r++) begin : g_record
      logic [BITS-1:0] data_q;

      if (f == F_present) begin : g_present
        // Presence is cleared when the fetch is requested and set by the dispatch
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            data_q <= '0;
          end else if (fill_q[DEPTH][r] & disp_valid) begin
            data_q <= 1'b1;
          end else if (fetch_request[1] & (DEPTH == 1 || current_q[DEPTH][(r + DEPTH - 1) % DEPTH])) begin
            data_q <= 1'b0;
          end
        end
      end else begin : g_data
        always_ff @(posedge fill_clk[FIELD_EVENT[f]][DEPTH][r]) begin
          data_q <= fill_data[f][BITS-1:0];
        end
      end

      assign record_q[f][r] = 20'(data_q);
    end

    for (genvar r = DEPTH; r < DEPTH_MAX; r++) begin : g_spare
      assign record_q[f][r] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Field sources: pointer copies per source pick the record of its frame
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < SOURCE_MAX; i++) begin : g_source
    if (i < SOURCES[V] && source_kind(V, i) == 1) begin : g_drive
      localparam int FIELD = source_item(V, i);
      localparam int FRAME = source_index(V, i);
      localparam int DEPTH = field_depth(V, FIELD);
      localparam int BITS  = FIELD_BITS[FIELD];
      localparam int START = (DEPTH - FRAME % DEPTH) % DEPTH;

      // Each pointer copy steers up to VIEW_BITS bits of the field
      localparam int VIEWS = (BITS + VIEW_BITS - 1) / VIEW_BITS;

      logic [VIEWS-1:0][DEPTH-1:0] view_q;
      logic [BITS-1:0]             picked;

      if (DEPTH == 1) begin : g_single
        assign view_q = '1;
      end else begin : g_rotate
        always_ff @(posedge pointer_clk or negedge rst_n) begin
          if (!rst_n) begin
            view_q <= {VIEWS{DEPTH'(1) << START}};
          end else begin
            for (int c = 0; c < VIEWS; c++) begin
              view_q[c] <= {view_q[c][DEPTH-2:0], view_q[c][DEPTH-1]};
            end
          end
        end
      end

      always_comb begin
        picked = '0;
        for (int r = 0; r < DEPTH; r++) begin
          for (int b = 0; b < BITS; b++) begin
            picked[b] = picked[b] | (view_q[b * VIEWS / BITS][r] & record_q[FIELD][r][b]);
          end
        end
      end

      if (FIELD_SIGNED[FIELD]) begin : g_signed
        assign source[i] = BUS_BITS'($signed(picked));
      end else begin : g_unsigned
        assign source[i] = BUS_BITS'(picked);
      end
    end else begin : g_none
      assign source[i] = '0;
    end
  end

endmodule
