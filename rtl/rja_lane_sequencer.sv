// ============================================================================
// rja_lane_sequencer.sv
// Slot counters, live bits, advance enable and schedule decode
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
  input  logic                                   dispatched,
  input  logic                                   present_source,
  input  logic                                   res_accept,
  output logic                                   fetch_want,
  output logic [1:0]                             fetch_request,
  output logic                                   res_due,
  output logic                                   res_push,

  output logic [LANE_MULTIPLIERS-1:0]            mult_advance,
  output logic [LANE_MULTIPLIERS-1:0]            stage1_live,
  output logic [LANE_MULTIPLIERS-1:0]            stage2_live,
  output logic [LANE_MULTIPLIERS-1:0]            stage3_live,
  output logic [SELECT_COPIES-1:0][A_MAX-1:0]    a_hot [LANE_MULTIPLIERS],
  output logic [SELECT_COPIES-1:0][B_MAX-1:0]    b_hot [LANE_MULTIPLIERS],
  output logic [LANE_MULTIPLIERS-1:0]            negate,
  output logic [SELECT_COPIES-1:0][ADD_MAX-1:0]  add_hot [LANE_MULTIPLIERS],
  output logic [ADD_COPIES-1:0]                  add_negate [LANE_MULTIPLIERS],
  output logic [SHIFT_SRC_MAX-1:0]               shift_hot [LANE_MULTIPLIERS],
  output logic [5:0]                             shift_const [LANE_MULTIPLIERS],
  output logic [FIRST_COPIES-1:0]                first [LANE_MULTIPLIERS],
  output logic [FORMATS-1:0]                     format_result [LANE_MULTIPLIERS],
  output logic [FLAG_CLASSES*FLAG_FRAME_MAX-1:0] flag_hot [LANE_MULTIPLIERS],

  output logic [UNIT_REPLICAS-1:0]               unit_advance [UNITS],
  output logic                                   decode_live,
  output logic [UNITS-1:0]                       copy_shift,
  output logic [VALUES-1:0]                      value_write,
  output logic                                   powers_flag,
  output logic [PACK_STEPS-1:0]                  pack_step,
  output logic [SELECT_COPIES-1:0][2:0]          entry_select [PACK_BANK],
  output logic [PACK_BANK-1:0]                   landmark_shift,
  output logic                                   fetch_advance,
  output logic                                   fetch_boundary,
  output logic [FLAG_CLASSES-1:0]                flag_boundary
);

  localparam int V          = LANE_MULTIPLIERS - MULT_MIN;
  localparam int II         = LANE_II[V];
  localparam int LIVE       = LIVE_FRAMES[V];
  localparam int RESET_SLOT = (LANE_INDEX == 0) ? 0 : II / 2;

  typedef logic [SLOT_BITS-1:0] slot_t;
  typedef logic [LIVE:0]        live_t;

  function automatic slot_t slot_before(int slot);
    return slot_t'((slot + II - 1) % II);
  endfunction

  function automatic slot_t slot_after(slot_t slot);
    return (int'(slot) == II - 1) ? slot_t'(0) : slot + slot_t'(1);
  endfunction

  // Bit 0 of the live vector is the dispatcher's answer for the next interval
  // and bit k + 1 the live bit of the observation k intervals old. A decode
  // for slot 0 is made before the boundary moves the bits up by one.
  function automatic int live_index(int slot, int age);
    return (slot == 0) ? age : age + 1;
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
  logic  fetch_due;

  // --------------------------------------------------------------------------
  // Advance enable
  // --------------------------------------------------------------------------

  // The enable drops in a cycle where slot 0 would start an incomplete fetch,
  // or where the output queue refused the result due in that cycle.
  assign slot_next = advance_q ? slot_after(slot_q) : slot_q;
  assign advance_d = ~((slot_next == slot_t'(0)) & ~fill_ready) & ~(res_due_q & ~res_accept);
  assign out_ahead = advance_d ? (slot_next == slot_before(OUT_SLOT[V]))
                               : (slot_next == slot_t'(OUT_SLOT[V]));
  assign fetch_due = advance_d & (slot_next == slot_t'(II - FETCH_LEAD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_q  <= 1'b0;
      res_due_q  <= 1'b0;
      res_push_q <= 1'b0;
    end else begin
      advance_q  <= advance_d;
      res_due_q  <= present_next_q & out_ahead;
      res_push_q <= advance_d & res_due_q;
    end
  end

  assign res_due  = res_due_q;
  assign res_push = res_push_q;

  // Fetch request: one copy for the port, two for the fetch stage
  logic       fetch_want_q;
  logic [1:0] fetch_request_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_want_q    <= 1'b0;
      fetch_request_q <= '0;
    end else begin
      fetch_want_q    <= fetch_due;
      fetch_request_q <= {2{fetch_due}};
    end
  end

  assign fetch_want    = fetch_want_q;
  assign fetch_request = fetch_request_q;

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
  // Slot counter, live bits and lane-wide decodes
  // --------------------------------------------------------------------------

  // Every register behind these gates has a reset, and the gates also open
  // while it is asserted. A reset that is low from the start gives the
  // simulator no falling edge, so these registers would otherwise keep their
  // start values. The reset is released synchronously, so the enable falls
  // cleanly before the next edge.
  logic gate_enable;
  logic local_clk;

  assign gate_enable = local_advance_q | ~rst_n;

  rja_clock_gate u_gate_local (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (local_clk)
  );

  logic [LIVE-1:0]       live_q;
  logic                  live_any;
  live_t                 live_vector;
  logic                  live_shift_q;
  logic [FLAG_CLASSES:0] boundary_q;
  logic                  out_slot_q;

  assign live_any    = |live_q;
  assign live_vector = {live_q, dispatched};

  // The presence of the next result is read from its record in the cycle in
  // which the previous result leaves, one interval ahead.
  always_ff @(posedge local_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q         <= slot_t'(RESET_SLOT);
      boundary_q     <= '0;
      live_shift_q   <= 1'b0;
      live_q         <= '0;
      out_slot_q     <= 1'b0;
      present_next_q <= 1'b0;
    end else begin
      slot_q         <= slot_after(slot_q);
      boundary_q     <= {(FLAG_CLASSES + 1){slot_q == slot_t'(II - 2)}};
      live_shift_q   <= slot_q == slot_t'(II - 2);
      live_q         <= live_shift_q ? {live_q[LIVE-2:0], dispatched} : live_q;
      out_slot_q     <= slot_q == slot_before(OUT_SLOT[V]);
      present_next_q <= out_slot_q ? present_source : present_next_q;
    end
  end

  assign fetch_boundary = boundary_q[0];
  assign flag_boundary  = boundary_q[FLAG_CLASSES:1];

  // The decodes run from the dispatcher's answer, at least three cycles
  // before slot 0, to the cycle after the last live bit falls. By then every
  // decode that a live bit qualifies has loaded 0, so none is left high
  // while they stop.
  logic decode_live_q;
  logic decode_enable;
  logic decode_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_live_q <= 1'b0;
    end else begin
      decode_live_q <= live_any | dispatched;
    end
  end

  assign decode_enable = (local_advance_q & decode_live_q) | ~rst_n;
  assign decode_live   = decode_live_q;

  rja_clock_gate u_gate_decode (
    .clk         (clk),
    .enable      (decode_enable),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  logic                          powers_flag_q;
  logic [PACK_STEPS-1:0]         pack_step_q;
  logic [PACK_STEPS-1:0]         pack_step_d;
  logic [SELECT_COPIES-1:0][2:0] entry_select_q [PACK_BANK];
  logic [PACK_BANK-1:0]          landmark_shift_q;

  // Pose block: exponent and two mantissa cycles; landmark block: exponent and mantissas
  for (genvar k = 0; k < PACK_STEPS; k++) begin : g_pack_step
    localparam int SLOT = pack_step_slot(V, k);
    assign pack_step_d[k] = (slot_q == slot_before(SLOT)) & live_vector[live_index(SLOT, pack_step_age(V, k))];
  end

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      powers_flag_q    <= 1'b0;
      pack_step_q      <= '0;
      entry_select_q   <= '{default: '0};
      landmark_shift_q <= '0;
    end else begin
      powers_flag_q    <= (slot_q == slot_before(POWERS_SLOT[V]))
                        & live_vector[live_index(POWERS_SLOT[V], POWERS_FRAME[V])];
      pack_step_q      <= pack_step_d;
      entry_select_q   <= '{default: {SELECT_COPIES{pack_step_d[PACK_LAND_MANT],
                                                    pack_step_d[PACK_POSE_SECOND],
                                                    pack_step_d[PACK_POSE_FIRST]}}};
      landmark_shift_q <= {PACK_BANK{pack_step_d[PACK_LAND_MANT]}};
    end
  end

  assign powers_flag    = powers_flag_q;
  assign pack_step      = pack_step_q;
  assign entry_select   = entry_select_q;
  assign landmark_shift = landmark_shift_q;

  // --------------------------------------------------------------------------
  // Multiplier controls, slot counters for each stage decode
  // --------------------------------------------------------------------------

  // Stage 1 decodes each half of the operand a selects and the operand b
  // selects from counters of their own, stage 3 the chain start and format
  // from one, and the flags and the live bit of stage 1 from another.
  for (genvar m = 0; m < LANE_MULTIPLIERS; m++) begin : g_mult
    localparam int               A_LOW_INPUTS = (a_count(V, m) + 1) / 2;
    localparam logic [A_MAX-1:0] A_LOW_MASK   = A_MAX'((1 << A_LOW_INPUTS) - 1);

    logic                                   slot_clk;
    logic                                   select_clk;
    slot_t                                  slot1_q [3];
    slot_t                                  slot2_q;
    slot_t                                  slot3_q [2];
    logic                                   stage1_live_q;
    logic                                   stage2_live_q;
    logic                                   stage3_live_q;
    logic [SELECT_COPIES-1:0][A_MAX-1:0]    a_hot_q;
    logic [SELECT_COPIES-1:0][B_MAX-1:0]    b_hot_q;
    logic                                   negate_q;
    logic [SELECT_COPIES-1:0][ADD_MAX-1:0]  add_hot_q;
    logic [ADD_COPIES-1:0]                  add_negate_q;
    logic [SHIFT_SRC_MAX-1:0]               shift_hot_q;
    logic [5:0]                             shift_const_q;
    logic [FIRST_COPIES-1:0]                first_q;
    logic [FORMATS-1:0]                     format_result_q;
    logic [FLAG_CLASSES*FLAG_FRAME_MAX-1:0] flag_hot_q;
    logic [A_MAX-1:0]                       a_hot_d;
    live_t                                  issue_live [SLOT_MAX];

    assign a_hot_d = (s1_a_hot(V, m, int'(slot1_q[0])) & A_LOW_MASK)
                   | (s1_a_hot(V, m, int'(slot1_q[1])) & ~A_LOW_MASK);

    // Live-vector bit of the product issued in the slot after each slot
    for (genvar s = 0; s < SLOT_MAX; s++) begin : g_issue
      localparam int ISSUE = (s + 1) % II;
      if (s < II && issue_used(V, m, ISSUE)) begin : g_used
        assign issue_live[s] = live_t'(1) << live_index(ISSUE, issue_age(V, m, ISSUE));
      end else begin : g_spare
        assign issue_live[s] = '0;
      end
    end

    rja_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    rja_clock_gate u_gate_select (
      .clk         (clk),
      .enable      (decode_enable),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot1_q <= '{default: slot_t'(RESET_SLOT)};
        slot2_q <= slot_t'(RESET_SLOT);
        slot3_q <= '{default: slot_t'(RESET_SLOT)};
      end else begin
        slot1_q[0] <= slot_after(slot1_q[0]);
        slot1_q[1] <= slot_after(slot1_q[1]);
        slot1_q[2] <= slot_after(slot1_q[2]);
        slot2_q    <= slot_after(slot2_q);
        slot3_q[0] <= slot_after(slot3_q[0]);
        slot3_q[1] <= slot_after(slot3_q[1]);
      end
    end

    // The flag select follows the live bit that enters stage 3 with it, so a
    // held stage 3 never raises a flag for the observation of the next slot.
    always_ff @(posedge select_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1_live_q   <= 1'b0;
        stage2_live_q   <= 1'b0;
        stage3_live_q   <= 1'b0;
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
        stage1_live_q   <= |(issue_live[slot3_q[1]] & live_vector);
        stage2_live_q   <= stage1_live_q;
        stage3_live_q   <= stage2_live_q;
        a_hot_q         <= {SELECT_COPIES{a_hot_d}};
        b_hot_q         <= {SELECT_COPIES{s1_b_hot(V, m, int'(slot1_q[2]))}};
        negate_q        <= s1_negate(V, m, int'(slot1_q[2]));
        add_hot_q       <= {SELECT_COPIES{s2_add_hot(V, m, int'(slot2_q))}};
        add_negate_q    <= {ADD_COPIES{s2_add_negate(V, m, int'(slot2_q))}};
        shift_hot_q     <= s2_shift_hot(V, m, int'(slot2_q));
        shift_const_q   <= 6'(s2_shift(V, m, int'(slot2_q)));
        first_q         <= {FIRST_COPIES{s3_first(V, m, int'(slot3_q[0]))}};
        format_result_q <= FORMATS'(1) << s3_format(V, m, int'(slot3_q[0]));
        flag_hot_q      <= s3_flag_hot(V, m, int'(slot3_q[1]))
                         & {(FLAG_CLASSES * FLAG_FRAME_MAX){stage2_live_q}};
      end
    end

    assign stage1_live[m]   = stage1_live_q;
    assign stage2_live[m]   = stage2_live_q;
    assign stage3_live[m]   = stage3_live_q;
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

    // Counter under the lane gate, decodes under the unit's own
    always_ff @(posedge local_clk or negedge rst_n) begin
      if (!rst_n) begin
        unit_slot_q <= slot_t'(RESET_SLOT);
      end else begin
        unit_slot_q <= slot_after(unit_slot_q);
      end
    end

    rja_clock_gate u_gate (
      .clk         (clk),
      .enable      (decode_enable),
      .test_enable (scan_en),
      .gated_clk   (unit_clk)
    );

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_shift_q <= 1'b0;
      end else begin
        copy_shift_q <= (unit_slot_q == slot_t'(II - 2)) & live_any;
      end
    end

    assign copy_shift[u] = copy_shift_q;

    // A product's value is written in the stage 3 of its last term, so that
    // stage's live bit qualifies the write. A unit function's value takes the
    // live bit of its observation into the strobe.
    for (genvar v = 0; v < VALUES; v++) begin : g_value
      if (VALUE_UNIT[v] == u) begin : g_owned
        localparam int SLOT = value_write_slot(V, v);
        localparam int MULT = value_mult(V, v);

        logic write_q;

        if (MULT >= 0) begin : g_product
          always_ff @(posedge unit_clk or negedge rst_n) begin
            if (!rst_n) begin
              write_q <= 1'b0;
            end else begin
              write_q <= unit_slot_q == slot_before(SLOT);
            end
          end

          assign value_write[v] = write_q & stage3_live[MULT];
        end else begin : g_function
          always_ff @(posedge unit_clk or negedge rst_n) begin
            if (!rst_n) begin
              write_q <= 1'b0;
            end else begin
              write_q <= (unit_slot_q == slot_before(SLOT))
                       & live_vector[live_index(SLOT, value_write_age(V, v))];
            end
          end

          assign value_write[v] = write_q;
        end
      end
    end
  end

endmodule
