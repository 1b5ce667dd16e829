// ============================================================================
// rja_weight_unit.sv
// Scaled residual, robust norm and weight
// ============================================================================

module rja_weight_unit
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

  logic [BUS_BITS-1:0] unit_value [VALUES];
  logic                cauchy;

  // wsel is ry1 for a Cauchy camera and 1.0 for a Huber camera
  assign cauchy = bus[WSEL_CAUCHY_SRC[V]][0];

  always_comb begin
    unit_value         = '{default: '0};
    unit_value[V_wsel] = cauchy ? mult_result[RY1_MULT[V]] : BUS_BITS'(32768);
  end

  rja_value_store #(
    .LANE_MULTIPLIERS (LANE_MULTIPLIERS),
    .UNIT             (UNIT_WEIGHT),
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
