// ============================================================================
// rja_camera_regs.sv
// Camera parameter registers of the four cameras
// ============================================================================

module rja_camera_regs
  import rja_pkg::*;
(
  input  logic                             clk,

  // Host port
  input  logic                             write,
  input  logic [1:0]                       index,
  input  logic [2:0]                       field,
  input  logic [31:0]                      wdata,
  output logic [31:0]                      rdata,

  // Bundles to the dispatcher
  output logic [CAMERAS-1:0][CAM_BITS-1:0] camera
);

  // Kept across both resets, as the tables are
  always_ff @(posedge clk) begin
    if (write) begin
      case (field)
        3'd0:    camera[index][CAM_FX +: 32]     <= wdata;
        3'd1:    camera[index][CAM_CX +: 32]     <= wdata;
        3'd2:    camera[index][CAM_K1 +: 32]     <= wdata;
        3'd3:    camera[index][CAM_P1 +: 32]     <= wdata;
        3'd4:    camera[index][CAM_RSCALE +: 18] <= {wdata[31], wdata[16:0]};
        default: camera[index][CAM_MINDEPTH +: 19] <= wdata[18:0];
      endcase
    end
  end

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
