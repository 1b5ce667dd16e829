// ============================================================================
// rja_projection_unit.sv
// Normalized and distorted coordinates and the residual
// ============================================================================

module rja_projection_unit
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
  output logic [BUS_BITS-1:0]      source [SOURCE_MAX],
  output logic                     powers_saturated
);

  localparam int V = LANE_MULTIPLIERS - MULT_MIN;

  function automatic logic [18:0] saturate18(logic signed [20:0] value);
    if (value > 21'sd131071) begin
      return {1'b1, 18'd131071};
    end
    if (value < -21'sd131072) begin
      return {1'b1, 18'h20000};
    end
    return {1'b0, value[17:0]};
  endfunction

  // --------------------------------------------------------------------------
  // powers
  // --------------------------------------------------------------------------

  logic signed [20:0] x2;
  logic signed [20:0] y2;
  logic [18:0]        r2;
  logic [18:0]        u1;
  logic [18:0]        u2;

  assign x2 = 21'($signed(bus[POWERS_X2_SRC[V]][17:0]));
  assign y2 = 21'($signed(bus[POWERS_Y2_SRC[V]][17:0]));
  assign r2 = saturate18(x2 + y2);
  assign u1 = saturate18(x2 + (x2 <<< 1) + y2);
  assign u2 = saturate18(x2 + y2 + (y2 <<< 1));

  assign powers_saturated = r2[18] | u1[18] | u2[18];

  logic [BUS_BITS-1:0] unit_value [VALUES];

  always_comb begin
    unit_value       = '{default: '0};
    unit_value[V_r2] = BUS_BITS'(r2[17:0]);
    unit_value[V_u1] = BUS_BITS'(u1[17:0]);
    unit_value[V_u2] = BUS_BITS'(u2[17:0]);
  end

  rja_value_store #(
    .LANE_MULTIPLIERS (LANE_MULTIPLIERS),
    .UNIT             (UNIT_PROJECTION),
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
