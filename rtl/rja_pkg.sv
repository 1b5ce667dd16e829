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

  // Output queue
  localparam int QUEUE_BEATS = 8;

endpackage
