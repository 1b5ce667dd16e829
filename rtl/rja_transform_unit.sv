// ============================================================================
// rja_transform_unit.sv
// Camera-frame point of the observation
// ============================================================================

module rja_transform_unit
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
  output logic [BUS_BITS-1:0]      source [SOURCE_MAX]
);

  logic [BUS_BITS-1:0] unit_value [VALUES];

  assign unit_value = '{default: '0};

  rja_value_store #(
    .LANE_MULTIPLIERS (LANE_MULTIPLIERS),
    .UNIT             (UNIT_TRANSFORM),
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
