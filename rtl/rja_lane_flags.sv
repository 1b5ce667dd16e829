// ============================================================================
// rja_lane_flags.sv
// Saturation flags collected per observation in flight
// ============================================================================

module rja_lane_flags
  import rja_schedule_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = 4
) (
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic                                   advance,
  input  logic                                   decode_live,
  input  logic [FLAG_CLASSES-1:0]                boundary,
  input  logic [LANE_MULTIPLIERS-1:0]            saturated,
  input  logic [FLAG_CLASSES*FLAG_FRAME_MAX-1:0] flag_hot [LANE_MULTIPLIERS],
  input  logic                                   powers_saturated,
  input  logic                                   powers_flag,
  output logic [FLAG_CLASSES-1:0]                flags
);

  localparam int V      = LANE_MULTIPLIERS - MULT_MIN;
  localparam int FRAMES = FLAG_FRAMES[V];

  // Collector of class c and frame f holds the flags of the observation that
  // started f intervals ago; the collectors move up at every boundary.
  logic [FLAG_CLASSES*FLAG_FRAME_MAX-1:0] raised;
  logic [FRAMES-1:0]                      collect_q [FLAG_CLASSES];

  always_comb begin
    raised = '0;
    for (int m = 0; m < LANE_MULTIPLIERS; m++) begin
      raised = raised | ({FLAG_CLASSES * FLAG_FRAME_MAX{saturated[m]}} & flag_hot[m]);
    end
    raised[FLAG_I * FLAG_FRAME_MAX + POWERS_FRAME[V]] =
      raised[FLAG_I * FLAG_FRAME_MAX + POWERS_FRAME[V]] | (powers_flag & powers_saturated);
  end

  // Frame 0 is cleared at the boundary that starts a live observation, and
  // only live stage-3 slots raise a flag, so the collectors can stop while
  // no observation is live.
  logic flag_enable;
  logic flag_clk;

  assign flag_enable = advance & decode_live;

  rja_clock_gate u_gate (
    .clk         (clk),
    .enable      (flag_enable),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  for (genvar c = 0; c < FLAG_CLASSES; c++) begin : g_class
    logic [FRAMES-1:0] now;
    assign now = collect_q[c] | raised[c * FLAG_FRAME_MAX +: FRAMES];

    always_ff @(posedge flag_clk) begin
      if (boundary[c]) begin
        collect_q[c] <= FRAMES'({now, 1'b0});
      end else begin
        collect_q[c] <= now;
      end
    end

    assign flags[c] = collect_q[c][PACK_FLAG_FRAME[V]];
  end

endmodule
