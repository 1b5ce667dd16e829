// ============================================================================
// rja_lane_sequencer.sv
// Slot counters, advance enable and schedule decode
// ============================================================================

module rja_lane_sequencer
  import rja_pkg::*;
  import rja_schedule_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = 4,
  parameter int LANE_INDEX       = 0,
  parameter int UNIT_REPLICAS    = 2
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   fill_ready,
  input  logic                                   present_source,
  input  logic                                   res_accept,
  output logic                                   fetch_want,
  output logic                                   res_due,
  output logic                                   res_push,

  output logic [LANE_MULTIPLIERS-1:0]            mult_advance,
  output logic [A_MAX-1:0]                       a_hot [LANE_MULTIPLIERS],
  output logic [B_MAX-1:0]                       b_hot [LANE_MULTIPLIERS],
  output logic [LANE_MULTIPLIERS-1:0]            negate,
  output logic [ADD_MAX-1:0]                     add_hot [LANE_MULTIPLIERS],
  output logic [ADD_COPIES-1:0]                  add_negate [LANE_MULTIPLIERS],
  output logic [SHIFT_SRC_MAX-1:0]               shift_hot [LANE_MULTIPLIERS],
  output logic [5:0]                             shift_const [LANE_MULTIPLIERS],
  output logic [FIRST_COPIES-1:0]                first [LANE_MULTIPLIERS],
  output logic [FORMATS-1:0]                     format_result [LANE_MULTIPLIERS],
  output logic [FLAG_CLASSES*FLAG_FRAME_MAX-1:0] flag_hot [LANE_MULTIPLIERS],

  output logic [UNIT_REPLICAS-1:0]               unit_advance [UNITS],
  output logic [UNITS-1:0]                       copy_shift,
  output logic [VALUES-1:0]                      value_write,
  output logic                                   powers_flag,
  output logic [PACK_STEPS-1:0]                  pack_step,
  output logic [3:0]                             bank_select [PACK_BANK],
  output logic                                   fetch_advance,
  output logic                                   fetch_boundary,
  output logic [FLAG_CLASSES-1:0]                flag_boundary
);

  localparam int V          = LANE_MULTIPLIERS - MULT_MIN;
  localparam int II         = LANE_II[V];
  localparam int RESET_SLOT = (LANE_INDEX == 0) ? 0 : II / 2;

  typedef logic [SLOT_BITS-1:0] slot_t;

  function automatic slot_t slot_before(int slot);
    return slot_t'((slot + II - 1) % II);
  endfunction

  function automatic slot_t slot_after(slot_t slot);
    return (int'(slot) == II - 1) ? slot_t'(0) : slot + slot_t'(1);
  endfunction

  logic  advance_q;
  logic  local_advance_q;
  logic  fetch_advance_q;
  slot_t slot_q;
  slot_t slot_next;
  logic  advance_d;
  logic  out_ahead;
  logic  present_next_q;
  logic  res_due_q;
  logic  res_push_q;
  logic  fetch_want_q;

  // --------------------------------------------------------------------------
  // Advance enable
  // --------------------------------------------------------------------------

  // The enable drops in a cycle where slot 0 would start an incomplete fetch,
  // or where the output queue refused the result due in that cycle.
  assign slot_next = advance_q ? slot_after(slot_q) : slot_q;
  assign advance_d = ~((slot_next == slot_t'(0)) & ~fill_ready) & ~(res_due_q & ~res_accept);
  assign out_ahead = advance_d ? (slot_next == slot_before(OUT_SLOT[V]))
                               : (slot_next == slot_t'(OUT_SLOT[V]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_q    <= 1'b0;
      res_due_q    <= 1'b0;
      res_push_q   <= 1'b0;
      fetch_want_q <= 1'b0;
    end else begin
      advance_q    <= advance_d;
      res_due_q    <= present_next_q & out_ahead;
      res_push_q   <= advance_d & res_due_q;
      fetch_want_q <= advance_d & (slot_next == slot_t'(II - FETCH_LEAD));
    end
  end

  assign res_due    = res_due_q;
  assign res_push   = res_push_q;
  assign fetch_want = fetch_want_q;

  // Replicas, one per multiplier, unit and control group
  logic [LANE_MULTIPLIERS-1:0] mult_advance_q;
  logic [UNIT_REPLICAS-1:0]    unit_advance_q [UNITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_advance_q  <= '0;
      unit_advance_q  <= '{default: '0};
      local_advance_q <= 1'b0;
      fetch_advance_q <= 1'b0;
    end else begin
      mult_advance_q  <= {LANE_MULTIPLIERS{advance_d}};
      unit_advance_q  <= '{default: {UNIT_REPLICAS{advance_d}}};
      local_advance_q <= advance_d;
      fetch_advance_q <= advance_d;
    end
  end

  assign mult_advance  = mult_advance_q;
  assign unit_advance  = unit_advance_q;
  assign fetch_advance = fetch_advance_q;

  // --------------------------------------------------------------------------
  // Slot counter and lane-wide decodes
  // --------------------------------------------------------------------------

  logic local_clk;

  rja_clock_gate u_gate_local (
    .clk         (clk),
    .enable      (local_advance_q),
    .test_enable (scan_en),
    .gated_clk   (local_clk)
  );

  logic [FLAG_CLASSES:0] boundary_q;
  logic                  out_slot_q;
  logic                  powers_flag_q;
  logic [PACK_STEPS-1:0] pack_step_q;
  logic [PACK_STEPS-1:0] pack_step_d;
  logic [3:0]            bank_select_q [PACK_BANK];

  // Pose block: exponent and two mantissa cycles; landmark block: exponent and mantissas
  assign pack_step_d[PACK_POSE_EXP]    = slot_q == slot_before(PACK_POSE_SLOT[V]);
  assign pack_step_d[PACK_POSE_FIRST]  = slot_q == slot_before(PACK_POSE_SLOT[V] + 1);
  assign pack_step_d[PACK_POSE_SECOND] = slot_q == slot_before(PACK_POSE_SLOT[V] + 2);
  assign pack_step_d[PACK_LAND_EXP]    = slot_q == slot_before(PACK_LAND_SLOT[V]);
  assign pack_step_d[PACK_LAND_MANT]   = slot_q == slot_before(PACK_LAND_SLOT[V] + 1);

  // The presence of the next result is read from its record in the cycle in
  // which the previous result leaves, one interval ahead.
  always_ff @(posedge local_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q          <= slot_t'(RESET_SLOT);
      boundary_q      <= '0;
      out_slot_q      <= 1'b0;
      present_next_q  <= 1'b0;
      powers_flag_q   <= 1'b0;
      pack_step_q     <= '0;
      bank_select_q   <= '{default: '0};
    end else begin
      slot_q          <= slot_after(slot_q);
      boundary_q      <= {(FLAG_CLASSES + 1){slot_q == slot_t'(II - 2)}};
      out_slot_q      <= slot_q == slot_before(OUT_SLOT[V]);
      present_next_q  <= out_slot_q ? present_source : present_next_q;
      powers_flag_q   <= slot_q == slot_before(POWERS_SLOT[V]);
      pack_step_q     <= pack_step_d;
      bank_select_q   <= '{default: {pack_step_d[PACK_LAND_MANT], pack_step_d[PACK_LAND_MANT],
                                     pack_step_d[PACK_POSE_SECOND], pack_step_d[PACK_POSE_FIRST]}};
    end
  end

  assign fetch_boundary = boundary_q[0];
  assign flag_boundary  = boundary_q[FLAG_CLASSES:1];
  assign powers_flag   = powers_flag_q;
  assign pack_step     = pack_step_q;
  assign bank_select   = bank_select_q;

  // --------------------------------------------------------------------------
  // Multiplier controls, one slot counter for each stage decode
  // --------------------------------------------------------------------------

  for (genvar m = 0; m < LANE_MULTIPLIERS; m++) begin : g_mult
    logic                                   mult_clk;
    slot_t                                  slot1_q;
    slot_t                                  slot2_q;
    slot_t                                  slot3_q;
    logic [A_MAX-1:0]                       a_hot_q;
    logic [B_MAX-1:0]                       b_hot_q;
    logic                                   negate_q;
    logic [ADD_MAX-1:0]                     add_hot_q;
    logic [ADD_COPIES-1:0]                  add_negate_q;
    logic [SHIFT_SRC_MAX-1:0]               shift_hot_q;
    logic [5:0]                             shift_const_q;
    logic [FIRST_COPIES-1:0]                first_q;
    logic [FORMATS-1:0]                     format_result_q;
    logic [FLAG_CLASSES*FLAG_FRAME_MAX-1:0] flag_hot_q;

    rja_clock_gate u_gate (
      .clk         (clk),
      .enable      (local_advance_q),
      .test_enable (scan_en),
      .gated_clk   (mult_clk)
    );

    always_ff @(posedge mult_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot1_q         <= slot_t'(RESET_SLOT);
        slot2_q         <= slot_t'(RESET_SLOT);
        slot3_q         <= slot_t'(RESET_SLOT);
        a_hot_q         <= '0;
        b_hot_q         <= '0;
        negate_q        <= 1'b0;
        add_hot_q       <= '0;
        add_negate_q    <= '0;
        shift_hot_q     <= '0;
        shift_const_q   <= '0;
        first_q         <= '0;
        format_result_q <= '0;
        flag_hot_q      <= '0;
      end else begin
        slot1_q         <= slot_after(slot1_q);
        slot2_q         <= slot_after(slot2_q);
        slot3_q         <= slot_after(slot3_q);
        a_hot_q         <= s1_a_hot(V, m, int'(slot1_q));
        b_hot_q         <= s1_b_hot(V, m, int'(slot1_q));
        negate_q        <= s1_negate(V, m, int'(slot1_q));
        add_hot_q       <= s2_add_hot(V, m, int'(slot2_q));
        add_negate_q    <= {ADD_COPIES{s2_add_negate(V, m, int'(slot2_q))}};
        shift_hot_q     <= s2_shift_hot(V, m, int'(slot2_q));
        shift_const_q   <= 6'(s2_shift(V, m, int'(slot2_q)));
        first_q         <= {FIRST_COPIES{s3_first(V, m, int'(slot3_q))}};
        format_result_q <= FORMATS'(1) << s3_format(V, m, int'(slot3_q));
        flag_hot_q      <= s3_flag_hot(V, m, int'(slot3_q));
      end
    end

    assign a_hot[m]         = a_hot_q;
    assign b_hot[m]         = b_hot_q;
    assign negate[m]        = negate_q;
    assign add_hot[m]       = add_hot_q;
    assign add_negate[m]    = add_negate_q;
    assign shift_hot[m]     = shift_hot_q;
    assign shift_const[m]   = shift_const_q;
    assign first[m]         = first_q;
    assign format_result[m] = format_result_q;
    assign flag_hot[m]      = flag_hot_q;
  end

  // --------------------------------------------------------------------------
  // Value writes and copy moves, one slot counter for each unit
  // --------------------------------------------------------------------------

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic  unit_clk;
    slot_t unit_slot_q;
    logic  copy_shift_q;

    rja_clock_gate u_gate (
      .clk         (clk),
      .enable      (local_advance_q),
      .test_enable (scan_en),
      .gated_clk   (unit_clk)
    );

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        unit_slot_q  <= slot_t'(RESET_SLOT);
        copy_shift_q <= 1'b0;
      end else begin
        unit_slot_q  <= slot_after(unit_slot_q);
        copy_shift_q <= unit_slot_q == slot_t'(II - 2);
      end
    end

    assign copy_shift[u] = copy_shift_q;

    for (genvar v = 0; v < VALUES; v++) begin : g_value
      if (VALUE_UNIT[v] == u) begin : g_owned
        logic write_q;

        always_ff @(posedge unit_clk or negedge rst_n) begin
          if (!rst_n) begin
            write_q <= 1'b0;
          end else begin
            write_q <= unit_slot_q == slot_before(value_write_slot(V, v));
          end
        end

        assign value_write[v] = write_q;
      end
    end
  end

endmodule
