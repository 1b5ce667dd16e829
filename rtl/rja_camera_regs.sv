// ============================================================================
// rja_camera_regs.sv
// Camera parameter registers of the four cameras
// ============================================================================

module rja_camera_regs
  import rja_pkg::*;
(
  input  logic                             clk,
  input  logic                             scan_en,

  // Host port
  input  logic                             write,
  input  logic [1:0]                       index,
  input  logic [2:0]                       field,
  input  logic [31:0]                      wdata,
  output logic [31:0]                      rdata,

  // Bundles to the dispatcher
  output logic [CAMERAS-1:0][CAM_BITS-1:0] camera
);

  // Host fields and their place in the bundle
  localparam int FIELDS         = 6;
  localparam int FIELD_RSCALE   = 4;
  localparam int FIELD_MINDEPTH = 5;

  localparam int FIELD_BASE [FIELDS] = '{CAM_FX, CAM_CX, CAM_K1, CAM_P1, CAM_RSCALE, CAM_MINDEPTH};
  localparam int FIELD_BITS [FIELDS] = '{32,     32,     32,     32,     18,         19};

  logic [FIELDS-1:0]              field_hit;
  logic [CAMERAS-1:0][FIELDS-1:0] field_load;

  // ==========================================================================
  // Field decode
  // ==========================================================================

  always_comb begin
    for (int f = 0; f < FIELD_MINDEPTH; f++) begin
      field_hit[f] = field == 3'(f);
    end
    // Codes 5 to 7 all write the minimum depth
    field_hit[FIELD_MINDEPTH] = field >= 3'(FIELD_MINDEPTH);
  end

  // ==========================================================================
  // Fields, one gate each
  // ==========================================================================

  // The fields are kept across both resets, as the tables are, so their
  // gates open on a host write alone. During a compute reset the write data
  // is the host port's last word.
  for (genvar i = 0; i < CAMERAS; i++) begin : g_camera
    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      localparam int BITS = FIELD_BITS[f];

      logic            field_clk;
      logic [BITS-1:0] next;
      logic [BITS-1:0] value_q;

      if (f == FIELD_RSCALE) begin : g_scale
        assign next = {wdata[31], wdata[16:0]};
      end else begin : g_word
        assign next = wdata[BITS-1:0];
      end

      assign field_load[i][f] = write & (index == 2'(i)) & field_hit[f];

      rja_clock_gate u_gate (
        .clk         (clk),
        .enable      (field_load[i][f]),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
      );

      always_ff @(posedge field_clk) begin
        value_q <= next;
      end

      assign camera[i][FIELD_BASE[f] +: BITS] = value_q;
    end
  end

  // ==========================================================================
  // Read back
  // ==========================================================================

  always_comb begin
    case (field)
      3'd0:    rdata = camera[index][CAM_FX +: 32];
      3'd1:    rdata = camera[index][CAM_CX +: 32];
      3'd2:    rdata = camera[index][CAM_K1 +: 32];
      3'd3:    rdata = camera[index][CAM_P1 +: 32];
      3'd4:    rdata = {camera[index][CAM_CAUCHY], 14'd0, camera[index][CAM_RSCALE +: 17]};
      default: rdata = {13'd0, camera[index][CAM_MINDEPTH +: 19]};
    endcase
  end

endmodule
