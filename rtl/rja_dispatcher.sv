// ============================================================================
// rja_dispatcher.sv
// FIFO reads and observation dispatch to the lanes
// ============================================================================

module rja_dispatcher
  import rja_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Lanes
  input  logic [1:0]                        fetch_want,
  output logic [1:0]                        disp_valid,
  output logic [1:0]                        disp_none,
  output logic [OBS_BITS-1:0]               disp_obs,
  output logic [CAM_BITS-1:0]               disp_cam,

  // FIFO read side
  input  logic                              run,
  input  logic                              fifo_ready,
  output logic                              pop,
  input  logic [OBS_BITS-1:0]               fifo_q,

  // Camera registers
  input  logic [CAMERAS-1:0][CAM_BITS-1:0]  camera,

  // Bank arbiter
  output logic [1:0]                        fetch_load,
  output logic [6:0]                        fetch_keyframe,
  output logic [8:0]                        fetch_landmark
);

  logic                deferred;
  logic [1:0]          want;
  logic                serve;
  logic                serve_lane;
  logic                serve_read;
  logic                read_valid;
  logic                read_lane;
  logic                read_taken;
  logic                row_valid;
  logic                row_lane;
  logic                row_taken;
  logic                sel_valid;
  logic                sel_lane;
  logic                sel_taken;
  logic [OBS_BITS-1:0] obs;
  logic [1:0]          obs_camera;
  logic                obs_load;
  logic                obs_clk;
  logic                dispatch_load;
  logic                dispatch_clk;

  // ==========================================================================
  // One FIFO read per cycle, lane 0 first
  // ==========================================================================

  assign want       = fetch_want | {deferred, 1'b0};
  assign serve      = |want;
  assign serve_lane = ~want[0];
  assign serve_read = serve & fifo_ready & run;
  assign pop        = serve_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred <= 1'b0;
    end else begin
      deferred <= want[1] & want[0];
    end
  end

  // ==========================================================================
  // Read, capture row, dispatcher register, camera select
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_lane  <= 1'b0;
      read_taken <= 1'b0;
      row_valid  <= 1'b0;
      row_lane   <= 1'b0;
      row_taken  <= 1'b0;
      sel_valid  <= 1'b0;
      sel_lane   <= 1'b0;
      sel_taken  <= 1'b0;
      disp_valid <= '0;
      disp_none  <= '0;
    end else begin
      read_valid <= serve;
      read_lane  <= serve_lane;
      read_taken <= serve_read;
      row_valid  <= read_valid;
      row_lane   <= read_lane;
      row_taken  <= read_taken;
      sel_valid  <= row_valid;
      sel_lane   <= row_lane;
      sel_taken  <= row_taken;
      disp_valid <= {sel_valid & sel_taken & sel_lane, sel_valid & sel_taken & ~sel_lane};
      disp_none  <= {sel_valid & ~sel_taken & sel_lane, sel_valid & ~sel_taken & ~sel_lane};
    end
  end

  assign fetch_load     = {row_taken & row_lane, row_taken & ~row_lane};
  assign fetch_keyframe = fifo_q[OBS_KEYFRAME +: 7];
  assign fetch_landmark = fifo_q[OBS_LANDMARK +: 9];

  // ==========================================================================
  // Data registers, gated by their takes
  // ==========================================================================

  // The data registers have no reset, so their gates open on a take alone
  assign obs_load      = row_taken;
  assign dispatch_load = sel_taken;

  rja_clock_gate u_gate_obs (
    .clk         (clk),
    .enable      (obs_load),
    .test_enable (scan_en),
    .gated_clk   (obs_clk)
  );

  always_ff @(posedge obs_clk) begin
    obs <= fifo_q;
  end

  assign obs_camera = obs[OBS_CAMERA +: 2];

  rja_clock_gate u_gate_dispatch (
    .clk         (clk),
    .enable      (dispatch_load),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    disp_obs <= obs;
    disp_cam <= camera[obs_camera];
  end

endmodule
