// ============================================================================
// rja_lane.sv
// Observation lane of the residual and Jacobian array
// ============================================================================

module rja_lane
  import rja_pkg::*;
  import rja_schedule_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = 4,
  parameter int LANE_INDEX       = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  output logic                 fetch_want,
  input  logic                 disp_valid,
  input  logic                 disp_none,
  input  logic [OBS_BITS-1:0]  disp_obs,
  input  logic [CAM_BITS-1:0]  disp_cam,
  input  logic [WORD_BITS-1:0] pose0_q,
  input  logic [WORD_BITS-1:0] pose1_q,
  input  logic [WORD_BITS-1:0] lmk0_q,
  input  logic [WORD_BITS-1:0] lmk1_q,
  input  logic                 pose_q_valid,
  input  logic [1:0]           pose_q_word,
  input  logic                 lmk_q_valid,

  output logic                 res_due,
  input  logic                 res_accept,
  output logic                 res_push,
  output logic [BEAT_BITS-1:0] res_beat0,
  output logic [BEAT_BITS-1:0] res_beat1
);

  localparam int V             = LANE_MULTIPLIERS - MULT_MIN;
  localparam int UNIT_REPLICAS = 3;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic [BUS_BITS-1:0] bus [SOURCE_MAX];

  logic                                   fill_ready;
  logic                                   dispatched;
  logic [1:0]                             fetch_request;
  logic [LANE_MULTIPLIERS-1:0]            mult_advance;
  logic [LANE_MULTIPLIERS-1:0]            stage1_live;
  logic [LANE_MULTIPLIERS-1:0]            stage2_live;
  logic [LANE_MULTIPLIERS-1:0]            stage3_live;
  logic [SELECT_COPIES-1:0][A_MAX-1:0]    a_hot [LANE_MULTIPLIERS];
  logic [SELECT_COPIES-1:0][B_MAX-1:0]    b_hot [LANE_MULTIPLIERS];
  logic [LANE_MULTIPLIERS-1:0]            negate;
  logic [SELECT_COPIES-1:0][ADD_MAX-1:0]  add_hot [LANE_MULTIPLIERS];
  logic [ADD_COPIES-1:0]                  add_negate [LANE_MULTIPLIERS];
  logic [SHIFT_SRC_MAX-1:0]               shift_hot [LANE_MULTIPLIERS];
  logic [5:0]                             shift_const [LANE_MULTIPLIERS];
  logic [FIRST_COPIES-1:0]                first [LANE_MULTIPLIERS];
  logic [FORMATS-1:0]                     format_result [LANE_MULTIPLIERS];
  logic [FLAG_CLASSES*FLAG_FRAME_MAX-1:0] flag_hot [LANE_MULTIPLIERS];
  logic [UNIT_REPLICAS-1:0]               unit_advance [UNITS];
  logic                                   decode_live;
  logic [UNITS-1:0]                       copy_shift;
  logic [VALUES-1:0]                      value_write;
  logic                                   powers_flag;
  logic [PACK_STEPS-1:0]                  pack_step;
  logic [SELECT_COPIES-1:0][2:0]          entry_select [PACK_BANK];
  logic [PACK_BANK-1:0]                   landmark_shift;
  logic                                   fetch_advance;
  logic                                   fetch_boundary;
  logic [FLAG_CLASSES-1:0]                flag_boundary;

  rja_lane_sequencer #(
    .LANE_MULTIPLIERS (LANE_MULTIPLIERS),
    .LANE_INDEX       (LANE_INDEX),
    .UNIT_REPLICAS    (UNIT_REPLICAS)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fill_ready     (fill_ready),
    .dispatched     (dispatched),
    .present_source (bus[PRESENT_SRC[V]][0]),
    .res_accept     (res_accept),
    .fetch_want     (fetch_want),
    .fetch_request  (fetch_request),
    .res_due        (res_due),
    .res_push       (res_push),
    .mult_advance   (mult_advance),
    .stage1_live    (stage1_live),
    .stage2_live    (stage2_live),
    .stage3_live    (stage3_live),
    .a_hot          (a_hot),
    .b_hot          (b_hot),
    .negate         (negate),
    .add_hot        (add_hot),
    .add_negate     (add_negate),
    .shift_hot      (shift_hot),
    .shift_const    (shift_const),
    .first          (first),
    .format_result  (format_result),
    .flag_hot       (flag_hot),
    .unit_advance   (unit_advance),
    .decode_live    (decode_live),
    .copy_shift     (copy_shift),
    .value_write    (value_write),
    .powers_flag    (powers_flag),
    .pack_step      (pack_step),
    .entry_select   (entry_select),
    .landmark_shift (landmark_shift),
    .fetch_advance  (fetch_advance),
    .fetch_boundary (fetch_boundary),
    .flag_boundary  (flag_boundary)
  );

  // --------------------------------------------------------------------------
  // Fetch and records
  // --------------------------------------------------------------------------

  logic [BUS_BITS-1:0] record_source [SOURCE_MAX];

  rja_lane_fetch #(
    .LANE_MULTIPLIERS (LANE_MULTIPLIERS)
  ) u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fetch_request (fetch_request),
    .advance       (fetch_advance),
    .boundary      (fetch_boundary),
    .fill_ready    (fill_ready),
    .dispatched    (dispatched),
    .disp_valid    (disp_valid),
    .disp_none     (disp_none),
    .disp_obs      (disp_obs),
    .disp_cam      (disp_cam),
    .pose0_q       (pose0_q),
    .pose1_q       (pose1_q),
    .lmk0_q        (lmk0_q),
    .lmk1_q        (lmk1_q),
    .pose_q_valid  (pose_q_valid),
    .pose_q_word   (pose_q_word),
    .lmk_q_valid   (lmk_q_valid),
    .source        (record_source)
  );

  // --------------------------------------------------------------------------
  // Multipliers
  // --------------------------------------------------------------------------

  logic [BUS_BITS-1:0]         mult_result [LANE_MULTIPLIERS];
  logic [LANE_MULTIPLIERS-1:0] mult_saturated;

  for (genvar m = 0; m < LANE_MULTIPLIERS; m++) begin : g_mult
    rja_multiplier #(
      .LANE_MULTIPLIERS (LANE_MULTIPLIERS),
      .INDEX            (m)
    ) u_mult (
      .clk           (clk),
      .scan_en       (scan_en),
      .advance       (mult_advance[m]),
      .stage1_live   (stage1_live[m]),
      .stage2_live   (stage2_live[m]),
      .stage3_live   (stage3_live[m]),
      .source        (bus),
      .a_hot         (a_hot[m]),
      .b_hot         (b_hot[m]),
      .negate        (negate[m]),
      .add_hot       (add_hot[m]),
      .add_negate    (add_negate[m]),
      .shift_hot     (shift_hot[m]),
      .shift_const   (shift_const[m]),
      .first         (first[m]),
      .format_result (format_result[m]),
      .result        (mult_result[m]),
      .saturated     (mult_saturated[m])
    );
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic [BUS_BITS-1:0] unit_source [UNITS][SOURCE_MAX];
  logic                powers_saturated;

  rja_transform_unit #(
    .LANE_MULTIPLIERS (LANE_MULTIPLIERS),
    .UNIT_REPLICAS    (UNIT_REPLICAS)
  ) u_transform (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (unit_advance[UNIT_TRANSFORM]),
    .copy_shift  (copy_shift[UNIT_TRANSFORM]),
    .value_write (value_write),
    .mult_result (mult_result),
    .source      (unit_source[UNIT_TRANSFORM])
  );

  rja_reciprocal_unit #(
    .LANE_MULTIPLIERS (LANE_MULTIPLIERS),
    .UNIT_REPLICAS    (UNIT_REPLICAS)
  ) u_reciprocal (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (unit_advance[UNIT_RECIPROCAL]),
    .copy_shift  (copy_shift[UNIT_RECIPROCAL]),
    .value_write (value_write),
    .mult_result (mult_result),
    .bus         (bus),
    .source      (unit_source[UNIT_RECIPROCAL])
  );

  rja_projection_unit #(
    .LANE_MULTIPLIERS (LANE_MULTIPLIERS),
    .UNIT_REPLICAS    (UNIT_REPLICAS)
  ) u_projection (
    .clk              (clk),
    .scan_en          (scan_en),
    .advance          (unit_advance[UNIT_PROJECTION]),
    .copy_shift       (copy_shift[UNIT_PROJECTION]),
    .value_write      (value_write),
    .mult_result      (mult_result),
    .bus              (bus),
    .source           (unit_source[UNIT_PROJECTION]),
    .powers_saturated (powers_saturated)
  );

  rja_weight_unit #(
    .LANE_MULTIPLIERS (LANE_MULTIPLIERS),
    .UNIT_REPLICAS    (UNIT_REPLICAS)
  ) u_weight (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (unit_advance[UNIT_WEIGHT]),
    .copy_shift  (copy_shift[UNIT_WEIGHT]),
    .value_write (value_write),
    .mult_result (mult_result),
    .bus         (bus),
    .source      (unit_source[UNIT_WEIGHT])
  );

  rja_jacobian_unit #(
    .LANE_MULTIPLIERS (LANE_MULTIPLIERS),
    .UNIT_REPLICAS    (UNIT_REPLICAS)
  ) u_jacobian (
    .clk              (clk),
    .scan_en          (scan_en),
    .advance          (unit_advance[UNIT_JACOBIAN]),
    .decode_live      (decode_live),
    .copy_shift       (copy_shift[UNIT_JACOBIAN]),
    .value_write      (value_write),
    .mult_result      (mult_result),
    .mult_saturated   (mult_saturated),
    .flag_hot         (flag_hot),
    .powers_saturated (powers_saturated),
    .powers_flag      (powers_flag),
    .boundary         (flag_boundary),
    .pack_step        (pack_step),
    .entry_select     (entry_select),
    .landmark_shift   (landmark_shift),
    .bus              (bus),
    .source           (unit_source[UNIT_JACOBIAN]),
    .beat0            (res_beat0),
    .beat1            (res_beat1)
  );

  // --------------------------------------------------------------------------
  // Operand bus: value copies, record frames and constants
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < SOURCE_MAX; i++) begin : g_bus
    if (i >= SOURCES[V]) begin : g_spare
      assign bus[i] = '0;
    end else if (source_kind(V, i) == 0) begin : g_value
      assign bus[i] = unit_source[VALUE_UNIT[source_item(V, i)]][i];
    end else if (source_kind(V, i) == 1) begin : g_field
      assign bus[i] = record_source[i];
    end else begin : g_constant
      assign bus[i] = BUS_BITS'(source_const(V, i));
    end
  end

endmodule
