// ============================================================================
// rja_reciprocal_unit.sv
// Depth reciprocal and robust-norm reciprocal square root
// ============================================================================

module rja_reciprocal_unit
  import rja_schedule_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = 4,
  parameter int UNIT_REPLICAS    = 2
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic [UNIT_REPLICAS-1:0] advance,
  input  logic                     copy_shift,
  input  logic [VALUES-1:0]        value_write,
  input  logic [BUS_BITS-1:0]      mult_result [LANE_MULTIPLIERS],
  input  logic [BUS_BITS-1:0]      bus [SOURCE_MAX],
  output logic [BUS_BITS-1:0]      source [SOURCE_MAX]
);

  localparam int V = LANE_MULTIPLIERS - MULT_MIN;

  // --------------------------------------------------------------------------
  // Seed tables
  // --------------------------------------------------------------------------

  // Nearest integer to 2^23 / (129 + 2 i)
  function automatic logic [16:0] seed_recip(int index);
    longint divisor;
    divisor = 129 + 2 * index;
    return 17'(((longint'(1) << 24) + divisor) / (2 * divisor));
  endfunction

  // Nearest integer to 2^15 sqrt(128 / (2 i + 1)), from the integer root of 2^39 / (2 i + 1)
  function automatic logic [16:0] seed_rsqrt(int index);
    longint radicand;
    longint root;
    radicand = (longint'(1) << 39) / (2 * index + 1);
    root = 0;
    for (int bit_index = 20; bit_index >= 0; bit_index--) begin
      longint trial;
      trial = root | (longint'(1) << bit_index);
      if (trial * trial <= radicand) begin
        root = trial;
      end
    end
    return 17'((root + 1) / 2);
  endfunction

  logic [16:0] recip_table [64];
  logic [16:0] rsqrt_table [64];

  for (genvar i = 0; i < 64; i++) begin : g_table
    assign recip_table[i] = seed_recip(i);
    assign rsqrt_table[i] = seed_rsqrt(i < 16 ? 16 : i);
  end

  // --------------------------------------------------------------------------
  // recip_norm
  // --------------------------------------------------------------------------

  logic signed [19:0] depth;
  logic [18:0]        min_depth;
  logic [18:0]        floor_depth;
  logic               depth_bad;
  logic [18:0]        clamped;
  logic [18:0]        normal;
  logic [4:0]         leading_zeros;

  assign depth       = $signed(bus[RECIP_Z_SRC[V]][19:0]);
  assign min_depth   = bus[RECIP_MINDEPTH_SRC[V]][18:0];
  assign floor_depth = (min_depth == '0) ? 19'd1 : min_depth;
  assign depth_bad   = depth < $signed({1'b0, floor_depth});
  assign clamped     = depth_bad ? floor_depth : depth[18:0];

  // Normalize by leading zeros, widest step first
  always_comb begin
    logic [18:0] step;
    step = clamped;
    leading_zeros = '0;
    if (step[18:3] == '0) begin
      step = step << 16;
      leading_zeros[4] = 1'b1;
    end
    if (step[18:11] == '0) begin
      step = step << 8;
      leading_zeros[3] = 1'b1;
    end
    if (step[18:15] == '0) begin
      step = step << 4;
      leading_zeros[2] = 1'b1;
    end
    if (step[18:17] == '0) begin
      step = step << 2;
      leading_zeros[1] = 1'b1;
    end
    if (step[18] == 1'b0) begin
      step = step << 1;
      leading_zeros[0] = 1'b1;
    end
    normal = step;
  end

  // --------------------------------------------------------------------------
  // rsqrt_norm
  // --------------------------------------------------------------------------

  logic [35:0] norm_square;
  logic        cauchy;
  logic        inlier;
  logic [4:0]  lead_pair;
  logic [5:0]  even_shift;
  logic [53:0] widened;
  logic [19:0] lowered;
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [19:0] rounded;
  logic [18:0] mantissa;
  logic [5:0]  seed_index;
  logic [5:0]  weight_shift;

  assign norm_square = bus[RSQRT_Q_SRC[V]][35:0];
  assign cauchy      = bus[RSQRT_CAUCHY_SRC[V]][0];
  assign inlier      = ~cauchy & (norm_square <= 36'd16384);

  // Pair of bits that holds the leading one: L / 2, rounded down
  always_comb begin
    lead_pair = '0;
    for (int i = 0; i < 18; i++) begin
      if (norm_square[2 * i +: 2] != 2'b00) begin
        lead_pair = 5'(i);
      end
    end
  end

  // The shift L - (L mod 2) keeps the exponent even and scales q into [2^17, 2^19)
  assign even_shift = {lead_pair, 1'b0};
  assign widened    = {norm_square, 18'h0} >> 1;
  assign lowered    = 20'(widened >> even_shift);

  always_comb begin
    logic [53:0] below;
    below     = (54'd1 << even_shift) - 54'd1;
    round_bit = (even_shift != '0) & |(widened & (below ^ (below >> 1)));
    sticky    = |(widened & (below >> 1));
  end

  assign round_up     = round_bit & (sticky | lowered[0]);
  assign rounded      = lowered + {19'h0, round_up};
  assign mantissa     = rounded[19] ? {19{1'b1}} : rounded[18:0];
  assign seed_index   = (mantissa[18:17] == 2'b00) ? 6'd16 : mantissa[18:13];
  assign weight_shift = cauchy ? even_shift + 6'd2 : {1'b0, lead_pair} + 6'd8;

  // --------------------------------------------------------------------------
  // Values
  // --------------------------------------------------------------------------

  logic [BUS_BITS-1:0] unit_value [VALUES];

  always_comb begin
    unit_value         = '{default: '0};
    unit_value[V_zbad] = BUS_BITS'(depth_bad);
    unit_value[V_zm]   = BUS_BITS'(normal);
    unit_value[V_zp]   = BUS_BITS'(5'd18 - leading_zeros);
    unit_value[V_zy0]  = BUS_BITS'(recip_table[normal[17:12]]);
    unit_value[V_wone] = BUS_BITS'(inlier);
    unit_value[V_rm]   = BUS_BITS'(mantissa);
    unit_value[V_rE]   = BUS_BITS'(weight_shift);
    unit_value[V_ry0]  = BUS_BITS'(rsqrt_table[seed_index]);
  end

  rja_value_store #(
    .LANE_MULTIPLIERS (LANE_MULTIPLIERS),
    .UNIT             (UNIT_RECIPROCAL),
    .UNIT_REPLICAS    (UNIT_REPLICAS)
  ) u_store (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (advance),
    .copy_shift  (copy_shift),
    .value_write (value_write),
    .mult_result (mult_result),
    .unit_value  (unit_value),
    .source      (source)
  );

endmodule
