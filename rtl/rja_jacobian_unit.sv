// ============================================================================
// rja_jacobian_unit.sv
// Jacobian blocks, flags and result packing
// ============================================================================

module rja_jacobian_unit
  import rja_pkg::*;
  import rja_schedule_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = 4,
  parameter int UNIT_REPLICAS    = 2
) (
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic [UNIT_REPLICAS-1:0]               advance,
  input  logic                                   decode_live,
  input  logic                                   copy_shift,
  input  logic [VALUES-1:0]                      value_write,
  input  logic [BUS_BITS-1:0]                    mult_result [LANE_MULTIPLIERS],
  input  logic [LANE_MULTIPLIERS-1:0]            mult_saturated,
  input  logic [FLAG_CLASSES*FLAG_FRAME_MAX-1:0] flag_hot [LANE_MULTIPLIERS],
  input  logic                                   powers_saturated,
  input  logic                                   powers_flag,
  input  logic [FLAG_CLASSES-1:0]                boundary,
  input  logic [PACK_STEPS-1:0]                  pack_step,
  input  logic [SELECT_COPIES-1:0][2:0]          entry_select [PACK_BANK],
  input  logic [PACK_BANK-1:0]                   landmark_shift,
  input  logic [BUS_BITS-1:0]                    bus [SOURCE_MAX],
  output logic [BUS_BITS-1:0]                    source [SOURCE_MAX],
  output logic [BEAT_BITS-1:0]                   beat0,
  output logic [BEAT_BITS-1:0]                   beat1
);

  logic [BUS_BITS-1:0]     unit_value [VALUES];
  logic [FLAG_CLASSES-1:0] flags;

  assign unit_value = '{default: '0};

  rja_value_store #(
    .LANE_MULTIPLIERS (LANE_MULTIPLIERS),
    .UNIT             (UNIT_JACOBIAN),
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

  rja_lane_flags #(
    .LANE_MULTIPLIERS (LANE_MULTIPLIERS)
  ) u_flags (
    .clk              (clk),
    .scan_en          (scan_en),
    .advance          (advance[0]),
    .decode_live      (decode_live),
    .boundary         (boundary),
    .saturated        (mult_saturated),
    .flag_hot         (flag_hot),
    .powers_saturated (powers_saturated),
    .powers_flag      (powers_flag),
    .flags            (flags)
  );

  rja_block_pack #(
    .LANE_MULTIPLIERS (LANE_MULTIPLIERS)
  ) u_pack (
    .clk            (clk),
    .scan_en        (scan_en),
    .advance        (advance[1:0]),
    .pack_step      (pack_step),
    .entry_select   (entry_select),
    .landmark_shift (landmark_shift),
    .bus            (bus),
    .flags          (flags),
    .beat0          (beat0),
    .beat1          (beat1)
  );

endmodule
