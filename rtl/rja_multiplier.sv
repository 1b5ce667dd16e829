// ============================================================================
// rja_multiplier.sv
// Three-stage 20 x 18 multiply-accumulate of the lane
// ============================================================================

module rja_multiplier
  import rja_schedule_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = 4,
  parameter int INDEX            = 0
) (
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  advance,
  input  logic                                  stage1_live,
  input  logic                                  stage2_live,
  input  logic                                  stage3_live,
  input  logic [BUS_BITS-1:0]                   source [SOURCE_MAX],

  input  logic [SELECT_COPIES-1:0][A_MAX-1:0]   a_hot,
  input  logic [SELECT_COPIES-1:0][B_MAX-1:0]   b_hot,
  input  logic                                  negate,

  input  logic [SELECT_COPIES-1:0][ADD_MAX-1:0] add_hot,
  input  logic [ADD_COPIES-1:0]                 add_negate,
  input  logic [SHIFT_SRC_MAX-1:0]              shift_hot,
  input  logic [5:0]                            shift_const,

  input  logic [FIRST_COPIES-1:0]               first,
  input  logic [FORMATS-1:0]                    format_result,

  output logic [BUS_BITS-1:0]                   result,
  output logic                                  saturated
);

  localparam int V        = LANE_MULTIPLIERS - MULT_MIN;
  localparam int A_INPUTS = a_count(V, INDEX);
  localparam int B_INPUTS = b_count(V, INDEX);
  localparam int ADDENDS  = add_count(V, INDEX);
  localparam int SHIFTS   = shift_src_count(V, INDEX);
  localparam int W        = ACC_BITS;
  localparam int DIGITS   = 9;

  // Sign-extension constant of the nine Booth rows
  function automatic logic [W-1:0] booth_constant();
    logic [W-1:0] k;
    k = '0;
    for (int j = 0; j < DIGITS; j++) begin
      k = k - (W'(1) << (20 + 2 * j));
    end
    return k;
  endfunction

  localparam logic [W-1:0] BOOTH_K = booth_constant();

  function automatic logic [W-1:0] csa_sum(logic [W-1:0] x, logic [W-1:0] y, logic [W-1:0] z);
    return x ^ y ^ z;
  endfunction

  // The carry out of the top bit is dropped, because every sum is exact modulo 2^W
  function automatic logic [W-1:0] csa_carry(logic [W-1:0] x, logic [W-1:0] y, logic [W-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Each stage's gate takes the current advance enable and the live bit of
  // its own stage. A delayed copy of stage 1's enable would keep stages 2
  // and 3 loading through a stall.
  logic stage1_enable;
  logic stage2_enable;
  logic stage3_enable;
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  assign stage1_enable = advance & stage1_live;
  assign stage2_enable = advance & stage2_live;
  assign stage3_enable = advance & stage3_live;

  rja_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (stage1_enable),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  rja_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage2_enable),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  rja_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage3_enable),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 1: operand select, Booth rows, first compressor levels
  // --------------------------------------------------------------------------

  // Each copy of a select steers its own part of the operand
  logic [19:0] operand_a;
  logic [17:0] operand_b;

  always_comb begin
    operand_a = '0;
    for (int i = 0; i < A_INPUTS; i++) begin
      logic [19:0] shifted_a;
      shifted_a = 20'(source[a_source(V, INDEX, i)] << a_shift(V, INDEX, i));
      for (int k = 0; k < 20; k++) begin
        operand_a[k] = operand_a[k] | (a_hot[k * SELECT_COPIES / 20][i] & shifted_a[k]);
      end
    end
  end

  always_comb begin
    operand_b = '0;
    for (int i = 0; i < B_INPUTS; i++) begin
      for (int k = 0; k < 18; k++) begin
        operand_b[k] = operand_b[k] | (b_hot[k * SELECT_COPIES / 18][i] & source[b_source(V, INDEX, i)][k]);
      end
    end
  end

  logic [18:0]  b_window;
  logic [W-1:0] row [10];
  logic [W-1:0] negate_bits;

  assign b_window = {operand_b, 1'b0};

  always_comb begin
    negate_bits = '0;
    for (int j = 0; j < DIGITS; j++) begin
      logic [2:0]  triple;
      logic        one;
      logic        two;
      logic        minus;
      logic [20:0] magnitude;
      logic [20:0] signed_row;
      triple     = b_window[2 * j +: 3];
      one        = triple[1] ^ triple[0];
      two        = (triple == 3'b100) | (triple == 3'b011);
      minus      = triple[2] ^ negate;
      magnitude  = ({21{one}} & {operand_a[19], operand_a}) | ({21{two}} & {operand_a, 1'b0});
      signed_row = magnitude ^ {21{minus}};
      row[j]     = W'({~signed_row[20], signed_row[19:0]}) << (2 * j);
      negate_bits[2 * j] = minus;
    end
    row[9] = negate_bits | BOOTH_K;
  end

  logic [W-1:0] level1 [7];
  logic [W-1:0] level2 [5];
  logic [W-1:0] level3 [4];
  logic [W-1:0] level4 [3];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level1[2 * g]     = csa_sum(row[3 * g], row[3 * g + 1], row[3 * g + 2]);
      level1[2 * g + 1] = csa_carry(row[3 * g], row[3 * g + 1], row[3 * g + 2]);
    end
    level1[6] = row[9];

    for (int g = 0; g < 2; g++) begin
      level2[2 * g]     = csa_sum(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
      level2[2 * g + 1] = csa_carry(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    level2[4] = level1[6];

    level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  logic [W-1:0] partial_q [3];

  always_ff @(posedge stage1_clk) begin
    partial_q <= level4;
  end

  // --------------------------------------------------------------------------
  // Stage 2: addend, last compressor levels, final adder, rounding half
  // --------------------------------------------------------------------------

  logic [W-1:0] addend;

  always_comb begin
    addend = '0;
    for (int i = 0; i < ADDENDS; i++) begin
      logic [W-1:0] shifted_addend;
      shifted_addend = W'($signed(source[add_source(V, INDEX, i)])) << add_shift(V, INDEX, i);
      for (int k = 0; k < W; k++) begin
        addend[k] = addend[k] | (add_hot[k * SELECT_COPIES / W][i] & shifted_addend[k]);
      end
    end
    for (int i = 0; i < W; i++) begin
      addend[i] = addend[i] ^ add_negate[i * ADD_COPIES / W];
    end
  end

  // The carry-in of a negated addend enters the free low bit of a carry row
  logic [W-1:0] level5 [3];
  logic [W-1:0] level6 [2];
  logic [W-1:0] product_sum;

  always_comb begin
    level5[0] = csa_sum(partial_q[0], partial_q[1], partial_q[2]);
    level5[1] = csa_carry(partial_q[0], partial_q[1], partial_q[2]) | W'(add_negate[0]);
    level5[2] = addend;
    level6[0] = csa_sum(level5[0], level5[1], level5[2]);
    level6[1] = csa_carry(level5[0], level5[1], level5[2]);
  end

  assign product_sum = level6[0] + level6[1];

  logic [5:0] shift_amount;

  always_comb begin
    shift_amount = shift_const;
    for (int i = 0; i < SHIFTS; i++) begin
      if (shift_hot[i]) begin
        shift_amount = 6'(source[shift_source(V, INDEX, i)]) + 6'(shift_offset(V, INDEX, i));
      end
    end
  end

  // Rounding half of the first term of a chain
  logic [W-1:0] half;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      half[i] = 6'(i + 1) == shift_amount;
    end
  end

  logic [W-1:0] product_q;
  logic [W-1:0] half_q;
  logic [5:0]   shift_q [SHIFT_COPIES];
  logic         rounding_q;

  always_ff @(posedge stage2_clk) begin
    product_q  <= product_sum;
    half_q     <= half;
    shift_q    <= '{default: shift_amount};
    rounding_q <= shift_amount != 6'd0;
  end

  // --------------------------------------------------------------------------
  // Stage 3: accumulate, round half to even, saturate
  // --------------------------------------------------------------------------

  logic [W-1:0] accumulator_q;
  logic [W-1:0] sum;

  logic [W-1:0] carried;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      carried[i] = first[i * FIRST_COPIES / W] ? half_q[i] : accumulator_q[i];
    end
  end

  assign sum = carried + product_q;

  always_ff @(posedge stage3_clk) begin
    accumulator_q <= sum;
  end

  // Arithmetic shift, with each control copy steering a part of the word; the
  // bits shifted out are gathered for the tie test.
  logic [W-1:0] shift_level [7];
  logic         shifted_out;

  always_comb begin
    shift_level[0] = sum;
    shifted_out    = 1'b0;
    for (int k = 0; k < 6; k++) begin
      shifted_out = shifted_out | (shift_q[0][k] & |(shift_level[k] & W'((64'd1 << (1 << k)) - 64'd1)));
      for (int i = 0; i < W; i++) begin
        logic select;
        select = shift_q[i * SHIFT_COPIES / W][k];
        if (!select) begin
          shift_level[k + 1][i] = shift_level[k][i];
        end else if (i + (1 << k) < W) begin
          shift_level[k + 1][i] = shift_level[k][i + (1 << k)];
        end else begin
          shift_level[k + 1][i] = sum[W-1];
        end
      end
    end
  end

  // Range of each format: every bit above the result equals the sign
  logic [W-1:0]        shifted;
  logic                negative;
  logic                tie;
  logic [FORMATS-1:0]  fits;
  logic                overflow;
  logic [BUS_BITS-1:0] clamp;
  logic [BUS_BITS-1:0] rounded;

  assign shifted  = shift_level[6];
  assign negative = sum[W-1];
  assign tie      = rounding_q & ~shifted_out;

  assign fits[FMT_S16] = (shifted[W-1:15] == '0) | (shifted[W-1:15] == '1);
  assign fits[FMT_S18] = (shifted[W-1:17] == '0) | (shifted[W-1:17] == '1);
  assign fits[FMT_S20] = (shifted[W-1:19] == '0) | (shifted[W-1:19] == '1);
  assign fits[FMT_S37] = (shifted[W-1:36] == '0) | (shifted[W-1:36] == '1);
  assign fits[FMT_U16] = shifted[W-1:16] == '0;
  assign overflow      = ~|(format_result & fits);

  always_comb begin
    unique case (1'b1)
      format_result[FMT_S16]: clamp = negative ? {{22{1'b1}}, 15'h0} : {22'h0, {15{1'b1}}};
      format_result[FMT_S18]: clamp = negative ? {{20{1'b1}}, 17'h0} : {20'h0, {17{1'b1}}};
      format_result[FMT_S20]: clamp = negative ? {{18{1'b1}}, 19'h0} : {18'h0, {19{1'b1}}};
      format_result[FMT_S37]: clamp = negative ? {1'b1, 36'h0} : {1'b0, {36{1'b1}}};
      default:                clamp = negative ? '0 : {21'h0, 16'hffff};
    endcase
  end

  // In a cycle whose stage 3 is held, result and saturated show a stale sum.
  // The sequencer then clears the flag select and every write strobe.
  assign rounded   = {shifted[BUS_BITS-1:1], shifted[0] & ~tie};
  assign result    = overflow ? clamp : rounded;
  assign saturated = overflow;

endmodule
