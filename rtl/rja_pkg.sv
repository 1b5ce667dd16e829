// ============================================================================
// rja_pkg.sv
// Shared sizes of the residual and Jacobian array
// ============================================================================

package rja_pkg;

  // Interfaces
  localparam int OBS_BITS   = 64;
  localparam int BEAT_BITS  = 192;
  localparam int WORD_BITS  = 64;
  localparam int CAM_BITS   = 165;
  localparam int CAMERAS    = 4;

  // Dispatch lead before slot 0
  localparam int FETCH_LEAD = 10;

  // Camera bundle fields
  localparam int CAM_FX       = 0;
  localparam int CAM_FY       = 16;
  localparam int CAM_CX       = 32;
  localparam int CAM_CY       = 48;
  localparam int CAM_K1       = 64;
  localparam int CAM_K2       = 80;
  localparam int CAM_P1       = 96;
  localparam int CAM_P2       = 112;
  localparam int CAM_RSCALE   = 128;
  localparam int CAM_CAUCHY   = 145;
  localparam int CAM_MINDEPTH = 146;

  // Observation entry fields
  localparam int OBS_LANDMARK = 32;
  localparam int OBS_KEYFRAME = 41;
  localparam int OBS_CAMERA   = 48;

  // Observation FIFO
  localparam int FIFO_DEPTH    = 256;
  localparam int FIFO_PTR_BITS = 9;

  // Table banks
  localparam int BANKS          = 4;
  localparam int BANK_POSE0     = 0;
  localparam int BANK_POSE1     = 1;
  localparam int BANK_LMK0      = 2;
  localparam int BANK_LMK1      = 3;
  localparam int POSE_WORDS     = 4;
  localparam int HOST_WAIT_MAX  = 8;

  // Output queue
  localparam int QUEUE_BEATS = 8;

  // Register map
  localparam logic [31:0] RJA_ID = 32'h524A_0001;

endpackage
