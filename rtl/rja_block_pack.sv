// ============================================================================
// rja_block_pack.sv
// Block exponents, mantissas and the two result beats
// ============================================================================

module rja_block_pack
  import rja_pkg::*;
  import rja_schedule_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = 4
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [1:0]                    advance,
  input  logic [PACK_STEPS-1:0]         pack_step,
  input  logic [SELECT_COPIES-1:0][2:0] entry_select [PACK_BANK],
  input  logic [PACK_BANK-1:0]          landmark_shift,
  input  logic [BUS_BITS-1:0]           bus [SOURCE_MAX],
  input  logic [FLAG_CLASSES-1:0]       flags,
  output logic [BEAT_BITS-1:0]          beat0,
  output logic [BEAT_BITS-1:0]          beat1
);

  localparam int V     = LANE_MULTIPLIERS - MULT_MIN;
  localparam int BANK  = PACK_BANK;
  localparam int BLOCK = 12;

  // Landmark mantissa stage inputs after the six block entries
  localparam int LAND_EU       = 6;
  localparam int LAND_EV       = 7;
  localparam int LAND_W        = 8;
  localparam int LAND_WONE     = 9;
  localparam int LAND_ZBAD     = 10;
  localparam int LAND_LANDMARK = 11;
  localparam int LAND_KEYFRAME = 12;
  localparam int LAND_CAMERA   = 13;

  function automatic logic [4:0] bit_length(logic [18:0] magnitude);
    logic [4:0] length;
    length = '0;
    for (int i = 0; i < 19; i++) begin
      if (magnitude[i]) begin
        length = 5'(i + 1);
      end
    end
    return length;
  endfunction

  // Bit i is set where bits i and i + 1 differ, so the highest one of an OR
  // over entries gives the largest bl(v). Unlike an XOR with the sign, it
  // loads each bit of a value with two gates.
  function automatic logic [18:0] folded(logic [19:0] entry);
    return entry[18:0] ^ entry[19:1];
  endfunction

  // --------------------------------------------------------------------------
  // Exponents: E = max(c + bl - 15), c = 5 - zp for H and L, c = -4 for R
  // --------------------------------------------------------------------------

  logic [18:0]       pose_h;
  logic [18:0]       pose_r;
  logic [18:0]       landmark;
  logic signed [7:0] pose_class;
  logic signed [7:0] landmark_class;
  logic signed [7:0] exponent_h;
  logic signed [7:0] exponent_r;
  logic signed [7:0] pose_exponent;
  logic signed [7:0] landmark_exponent;

  always_comb begin
    pose_h   = '0;
    pose_r   = '0;
    landmark = '0;
    for (int e = 0; e < BLOCK; e++) begin
      if (e % 6 < 3) begin
        pose_h = pose_h | folded(bus[pose_exp_src(V, e)][19:0]);
      end else begin
        pose_r = pose_r | folded(bus[pose_exp_src(V, e)][19:0]);
      end
    end
    for (int e = 0; e < 6; e++) begin
      landmark = landmark | folded(bus[land_exp_src(V, e)][19:0]);
    end
  end

  assign pose_class        = 8'sd5 - $signed({3'b0, bus[pose_exp_src(V, BLOCK)][4:0]});
  assign landmark_class    = 8'sd5 - $signed({3'b0, bus[land_exp_src(V, 6)][4:0]});
  assign exponent_h        = pose_class + $signed({3'b0, bit_length(pose_h)}) - 8'sd15;
  assign exponent_r        = $signed({3'b0, bit_length(pose_r)}) - 8'sd19;
  assign pose_exponent     = (exponent_h > exponent_r) ? exponent_h : exponent_r;
  assign landmark_exponent = landmark_class + $signed({3'b0, bit_length(landmark)}) - 8'sd15;

  // Each entry is scaled by 2^15 and shifted right by E - c + 15, from 0 to 28
  logic              pose_exponent_clk;
  logic              landmark_exponent_clk;
  logic signed [7:0] pose_exponent_q;
  logic signed [7:0] landmark_exponent_q;
  logic [4:0]        shift_h_q [BANK / 2];
  logic [4:0]        shift_r_q [BANK / 2];
  logic [4:0]        shift_l_q [BANK];

  rja_clock_gate u_gate_pose_exponent (
    .clk         (clk),
    .enable      (advance[0] & pack_step[PACK_POSE_EXP]),
    .test_enable (scan_en),
    .gated_clk   (pose_exponent_clk)
  );

  rja_clock_gate u_gate_landmark_exponent (
    .clk         (clk),
    .enable      (advance[0] & pack_step[PACK_LAND_EXP]),
    .test_enable (scan_en),
    .gated_clk   (landmark_exponent_clk)
  );

  always_ff @(posedge pose_exponent_clk) begin
    pose_exponent_q <= pose_exponent;
    for (int k = 0; k < BANK / 2; k++) begin
      shift_h_q[k] <= 5'(pose_exponent - pose_class + 8'sd15);
      shift_r_q[k] <= 5'(pose_exponent + 8'sd19);
    end
  end

  always_ff @(posedge landmark_exponent_clk) begin
    landmark_exponent_q <= landmark_exponent;
    for (int k = 0; k < BANK; k++) begin
      shift_l_q[k] <= 5'(landmark_exponent - landmark_class + 8'sd15);
    end
  end

  // --------------------------------------------------------------------------
  // Mantissas: six shifters serve the two pose cycles and the landmark cycle
  // --------------------------------------------------------------------------

  // Each shifter has its own copies of the cycle selects, one for each part
  // of the entry: bit 0 pose first half, bit 1 pose second half, bit 2
  // landmark block. A landmark shift bit picks the shift of that block.
  logic               pose_first;
  logic               pose_second;
  logic               landmark_cycle;
  logic [15:0]        mantissa [BANK];
  logic [BANK-1:0]    clamped;

  assign pose_first     = pack_step[PACK_POSE_FIRST];
  assign pose_second    = pack_step[PACK_POSE_SECOND];
  assign landmark_cycle = pack_step[PACK_LAND_MANT];

  always_comb begin
    for (int k = 0; k < BANK; k++) begin
      logic [19:0]        entry;
      logic [4:0]         shift;
      logic signed [34:0] scaled;
      logic signed [20:0] lowered;
      logic [34:0]        below;
      logic               round_bit;
      logic               sticky;
      logic               round_up;
      logic signed [20:0] rounded;
      for (int b = 0; b < 20; b++) begin
        logic [2:0] select;
        select   = entry_select[k][b * SELECT_COPIES / 20];
        entry[b] = (select[0] & bus[pose_mant_src(V, k)][b])
                 | (select[1] & bus[pose_mant_src(V, k + BANK)][b])
                 | (select[2] & bus[land_mant_src(V, k)][b]);
      end
      if (landmark_shift[k]) begin
        shift = shift_l_q[k];
      end else if (k < BANK / 2) begin
        shift = shift_h_q[k];
      end else begin
        shift = shift_r_q[k - BANK / 2];
      end
      scaled    = 35'($signed(entry)) <<< 15;
      lowered   = 21'(scaled >>> shift);
      below     = (35'd1 << shift) - 35'd1;
      round_bit = |(scaled & (below ^ (below >> 1)));
      sticky    = |(scaled & (below >> 1));
      round_up  = round_bit & (sticky | lowered[0]);
      rounded   = lowered + $signed({20'h0, round_up});
      if (rounded > 21'sd32767) begin
        mantissa[k] = 16'h7fff;
        clamped[k]  = 1'b1;
      end else if (rounded < -21'sd32768) begin
        mantissa[k] = 16'h8000;
        clamped[k]  = 1'b1;
      end else begin
        mantissa[k] = rounded[15:0];
        clamped[k]  = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------

  logic first_clk;
  logic second_clk;
  logic beat1_clk;
  logic pose_clamped_q;

  rja_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (advance[1] & pose_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  rja_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (advance[1] & pose_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  rja_clock_gate u_gate_beat1 (
    .clk         (clk),
    .enable      (advance[1] & landmark_cycle),
    .test_enable (scan_en),
    .gated_clk   (beat1_clk)
  );

  logic [16*BANK-1:0] pose_low_q;
  logic [16*BANK-1:0] pose_high_q;

  always_ff @(posedge first_clk) begin
    for (int k = 0; k < BANK; k++) begin
      pose_low_q[16 * k +: 16] <= mantissa[k];
    end
  end

  always_ff @(posedge second_clk) begin
    for (int k = 0; k < BANK; k++) begin
      pose_high_q[16 * k +: 16] <= mantissa[k];
    end
  end

  assign beat0 = {pose_high_q, pose_low_q};

  // The clamps of the pose block are gathered over its two mantissa cycles
  logic pose_clamp_clk;

  rja_clock_gate u_gate_pose_clamp (
    .clk         (clk),
    .enable      (advance[1] & (pose_first | pose_second)),
    .test_enable (scan_en),
    .gated_clk   (pose_clamp_clk)
  );

  always_ff @(posedge pose_clamp_clk) begin
    pose_clamped_q <= |clamped | (pose_second & pose_clamped_q);
  end

  logic        depth_bad;
  logic        inlier;
  logic [15:0] weight;
  logic [4:0]  flag_bits;

  assign depth_bad = bus[land_mant_src(V, LAND_ZBAD)][0];
  assign inlier    = bus[land_mant_src(V, LAND_WONE)][0];
  assign weight    = depth_bad ? 16'h0 : inlier ? 16'hffff : bus[land_mant_src(V, LAND_W)][15:0];

  // Order in beat 1: depth, weight, residual, Jacobian, internal
  assign flag_bits = {flags[FLAG_I],
                      flags[FLAG_J] | pose_clamped_q | |clamped,
                      flags[FLAG_R],
                      ~depth_bad & (inlier | flags[FLAG_W]),
                      depth_bad};

  always_ff @(posedge beat1_clk) begin
    for (int k = 0; k < BANK; k++) begin
      beat1[16 * k +: 16] <= mantissa[k];
    end
    beat1[103:96]  <= pose_exponent_q;
    beat1[111:104] <= landmark_exponent_q;
    beat1[127:112] <= bus[land_mant_src(V, LAND_EU)][15:0];
    beat1[143:128] <= bus[land_mant_src(V, LAND_EV)][15:0];
    beat1[159:144] <= weight;
    beat1[168:160] <= bus[land_mant_src(V, LAND_LANDMARK)][8:0];
    beat1[175:169] <= bus[land_mant_src(V, LAND_KEYFRAME)][6:0];
    beat1[177:176] <= bus[land_mant_src(V, LAND_CAMERA)][1:0];
    beat1[182:178] <= flag_bits;
    beat1[191:183] <= '0;
  end

endmodule
