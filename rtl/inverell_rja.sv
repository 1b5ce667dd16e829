// ============================================================================
// inverell_rja.sv
// Top level of the residual and Jacobian array
// ============================================================================

module inverell_rja
  import rja_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = 4
) (
  // Clocks and resets
  input  logic                 clk_core,
  input  logic                 clk_fabric,
  // Each reset pin is sampled as data by the other domain's copy
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 rst_core_n,
  input  logic                 rst_fabric_n,
  /* verilator lint_on SYNCASYNCNET */

  // Scan
  input  logic                 scan_en,
  input  logic                 scan_mode,
  // Chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out,

  // AHB-Lite slave
  input  logic                 ahb_hsel,
  input  logic [13:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,

  // Result link
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic                 res_last,
  output logic [BEAT_BITS-1:0] res_data
);

  // Resets
  logic core_rst_n;
  logic core_edge_rst_n;
  // The hold also enables the read pointer copy
  /* verilator lint_off SYNCASYNCNET */
  logic core_hold_n;
  /* verilator lint_on SYNCASYNCNET */
  logic core_port_hold_n;
  logic core_both_rst_n;
  logic core_usable;
  logic core_clear;
  logic fabric_hold_n;
  logic fabric_both_rst_n;
  logic fabric_usable;
  logic fabric_clear;

  // FIFO
  logic                     fifo_low;
  logic                     fifo_high;
  logic                     fifo_low_ok;
  logic                     fifo_high_ok;
  logic                     overflow_clear;
  logic                     overflow;
  logic [6:0]               free_bursts;
  logic [FIFO_PTR_BITS-1:0] wptr_gray;
  logic [FIFO_PTR_BITS-1:0] rptr_gray;
  logic                     lo_write;
  logic [7:0]               lo_addr;
  logic [31:0]              lo_din;
  logic                     hi_write;
  logic [7:0]               hi_addr;
  logic [31:0]              hi_din;
  logic                     fifo_ready;
  logic [7:0]               fifo_read_addr;
  logic                     fifo_pop;
  logic [OBS_BITS-1:0]      fifo_q;

  // Handshake
  logic        req;
  logic [11:0] req_addr;
  logic        req_write;
  logic [63:0] req_wdata;
  logic        ack;
  logic [63:0] rsp_rdata;

  // Compute-side registers
  logic                            run;
  logic [31:0]                     obs_done;
  logic                            cam_write;
  logic [1:0]                      cam_index;
  logic [2:0]                      cam_field;
  logic [31:0]                     cam_rdata;
  logic [CAMERAS-1:0][CAM_BITS-1:0] camera;

  // Tables
  logic                     host_req;
  logic [1:0]               host_bank;
  logic [7:0]               host_addr;
  logic                     host_write;
  logic [63:0]              host_wdata;
  logic                     host_grant;
  logic                     host_done;
  logic [BANKS-1:0]         bank_men;
  logic [BANKS-1:0]         bank_wen;
  logic [BANKS-1:0]         bank_ren;
  logic [BANKS-1:0][7:0]    bank_addr;
  logic [BANKS-1:0][63:0]   bank_q;

  // Lanes
  logic [1:0]                fetch_want;
  logic [1:0]                fetch_load;
  logic [6:0]                fetch_keyframe;
  logic [8:0]                fetch_landmark;
  logic [1:0]                disp_valid;
  logic [1:0]                disp_none;
  logic [OBS_BITS-1:0]       disp_obs;
  logic [CAM_BITS-1:0]       disp_cam;
  logic [1:0]                pose_q_valid;
  logic [1:0][1:0]           pose_q_word;
  logic [1:0]                lmk_q_valid;
  logic [1:0]                res_due;
  logic [1:0]                res_accept;
  logic [1:0]                res_push;
  logic [1:0][BEAT_BITS-1:0] res_beat0;
  logic [1:0][BEAT_BITS-1:0] res_beat1;

  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  rja_reset_control u_reset_control (
    .clk_core          (clk_core),
    .clk_fabric        (clk_fabric),
    .rst_core_n        (rst_core_n),
    .rst_fabric_n      (rst_fabric_n),
    .scan_mode         (scan_mode),
    .core_rst_n        (core_rst_n),
    .core_edge_rst_n   (core_edge_rst_n),
    .core_hold_n       (core_hold_n),
    .core_port_hold_n  (core_port_hold_n),
    .core_both_rst_n   (core_both_rst_n),
    .core_usable       (core_usable),
    .core_clear        (core_clear),
    .fabric_hold_n     (fabric_hold_n),
    .fabric_both_rst_n (fabric_both_rst_n),
    .fabric_usable     (fabric_usable),
    .fabric_clear      (fabric_clear)
  );

  // ==========================================================================
  // Fabric domain
  // ==========================================================================

  rja_ahb_slave u_ahb_slave (
    .clk            (clk_fabric),
    .rst_n          (rst_fabric_n),
    .core_usable    (fabric_usable),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .hrdata         (ahb_hrdata),
    .fifo_low       (fifo_low),
    .fifo_high      (fifo_high),
    .fifo_low_ok    (fifo_low_ok),
    .fifo_high_ok   (fifo_high_ok),
    .overflow_clear (overflow_clear),
    .overflow       (overflow),
    .free_bursts    (free_bursts),
    .req            (req),
    .req_addr       (req_addr),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .rsp_rdata      (rsp_rdata)
  );

  rja_fifo_write u_fifo_write (
    .clk            (clk_fabric),
    .rst_n          (rst_fabric_n),
    .both_rst_n     (fabric_both_rst_n),
    .hold_n         (fabric_hold_n),
    .usable         (fabric_usable),
    .clear          (fabric_clear),
    .low_beat       (fifo_low),
    .high_beat      (fifo_high),
    .low_ok         (fifo_low_ok),
    .high_ok        (fifo_high_ok),
    .hwdata         (ahb_hwdata),
    .overflow_clear (overflow_clear),
    .overflow       (overflow),
    .free_bursts    (free_bursts),
    .rptr_gray      (rptr_gray),
    .wptr_gray      (wptr_gray),
    .lo_write       (lo_write),
    .lo_addr        (lo_addr),
    .lo_din         (lo_din),
    .hi_write       (hi_write),
    .hi_addr        (hi_addr),
    .hi_din         (hi_din)
  );

  // ==========================================================================
  // Observation FIFO
  // ==========================================================================

  rja_sram_2p_256x32 u_fifo_lo (
    .a_clk   (clk_fabric),
    .a_write (lo_write),
    .a_addr  (lo_addr),
    .a_din   (lo_din),
    .b_clk   (clk_core),
    .scan_en (scan_en),
    .b_read  (fifo_ready),
    .b_addr  (fifo_read_addr),
    .b_q     (fifo_q[31:0])
  );

  rja_sram_2p_256x32 u_fifo_hi (
    .a_clk   (clk_fabric),
    .a_write (hi_write),
    .a_addr  (hi_addr),
    .a_din   (hi_din),
    .b_clk   (clk_core),
    .scan_en (scan_en),
    .b_read  (fifo_ready),
    .b_addr  (fifo_read_addr),
    .b_q     (fifo_q[63:32])
  );

  rja_fifo_read u_fifo_read (
    .clk        (clk_core),
    .hold_n     (core_hold_n),
    .both_rst_n (core_both_rst_n),
    .usable     (core_usable),
    .clear      (core_clear),
    .wptr_gray  (wptr_gray),
    .rptr_gray  (rptr_gray),
    .pop        (fifo_pop),
    .ready      (fifo_ready),
    .read_addr  (fifo_read_addr)
  );

  // ==========================================================================
  // Compute-side registers
  // ==========================================================================

  rja_host_port u_host_port (
    .clk        (clk_core),
    .hold_n     (core_port_hold_n),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .req        (req),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .rsp_rdata  (rsp_rdata),
    .run        (run),
    .obs_done   (obs_done),
    .cam_write  (cam_write),
    .cam_index  (cam_index),
    .cam_field  (cam_field),
    .cam_rdata  (cam_rdata),
    .host_req   (host_req),
    .host_bank  (host_bank),
    .host_addr  (host_addr),
    .host_write (host_write),
    .host_wdata (host_wdata),
    .host_grant (host_grant),
    .host_done  (host_done),
    .bank_q     (bank_q)
  );

  rja_camera_regs u_camera_regs (
    .clk     (clk_core),
    .scan_en (scan_en),
    .write   (cam_write),
    .index   (cam_index),
    .field   (cam_field),
    .wdata   (host_wdata[31:0]),
    .rdata   (cam_rdata),
    .camera  (camera)
  );

  // ==========================================================================
  // Dispatch and tables
  // ==========================================================================

  rja_dispatcher u_dispatcher (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fetch_want     (fetch_want),
    .disp_valid     (disp_valid),
    .disp_none      (disp_none),
    .disp_obs       (disp_obs),
    .disp_cam       (disp_cam),
    .run            (run),
    .fifo_ready     (fifo_ready),
    .pop            (fifo_pop),
    .fifo_q         (fifo_q),
    .camera         (camera),
    .fetch_load     (fetch_load),
    .fetch_keyframe (fetch_keyframe),
    .fetch_landmark (fetch_landmark)
  );

  rja_bank_arbiter u_bank_arbiter (
    .clk            (clk_core),
    .rst_n          (core_edge_rst_n),
    .fetch_load     (fetch_load),
    .fetch_keyframe (fetch_keyframe),
    .fetch_landmark (fetch_landmark),
    .host_req       (host_req),
    .host_bank      (host_bank),
    .host_addr      (host_addr),
    .host_write     (host_write),
    .host_grant     (host_grant),
    .host_done      (host_done),
    .bank_men       (bank_men),
    .bank_wen       (bank_wen),
    .bank_ren       (bank_ren),
    .bank_addr      (bank_addr),
    .pose_q_valid   (pose_q_valid),
    .pose_q_word    (pose_q_word),
    .lmk_q_valid    (lmk_q_valid)
  );

  rja_sram_1p_256x64 u_pose0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .men     (bank_men[BANK_POSE0]),
    .wen     (bank_wen[BANK_POSE0]),
    .ren     (bank_ren[BANK_POSE0]),
    .addr    (bank_addr[BANK_POSE0]),
    .din     (host_wdata),
    .q       (bank_q[BANK_POSE0])
  );

  rja_sram_1p_256x64 u_pose1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .men     (bank_men[BANK_POSE1]),
    .wen     (bank_wen[BANK_POSE1]),
    .ren     (bank_ren[BANK_POSE1]),
    .addr    (bank_addr[BANK_POSE1]),
    .din     (host_wdata),
    .q       (bank_q[BANK_POSE1])
  );

  rja_sram_1p_256x64 u_lmk0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .men     (bank_men[BANK_LMK0]),
    .wen     (bank_wen[BANK_LMK0]),
    .ren     (bank_ren[BANK_LMK0]),
    .addr    (bank_addr[BANK_LMK0]),
    .din     (host_wdata),
    .q       (bank_q[BANK_LMK0])
  );

  rja_sram_1p_256x64 u_lmk1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .men     (bank_men[BANK_LMK1]),
    .wen     (bank_wen[BANK_LMK1]),
    .ren     (bank_ren[BANK_LMK1]),
    .addr    (bank_addr[BANK_LMK1]),
    .din     (host_wdata),
    .q       (bank_q[BANK_LMK1])
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  rja_lane #(
    .LANE_MULTIPLIERS (LANE_MULTIPLIERS),
    .LANE_INDEX       (0)
  ) u_lane0 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fetch_want   (fetch_want[0]),
    .disp_valid   (disp_valid[0]),
    .disp_none    (disp_none[0]),
    .disp_obs     (disp_obs),
    .disp_cam     (disp_cam),
    .pose0_q      (bank_q[BANK_POSE0]),
    .pose1_q      (bank_q[BANK_POSE1]),
    .lmk0_q       (bank_q[BANK_LMK0]),
    .lmk1_q       (bank_q[BANK_LMK1]),
    .pose_q_valid (pose_q_valid[0]),
    .pose_q_word  (pose_q_word[0]),
    .lmk_q_valid  (lmk_q_valid[0]),
    .res_due      (res_due[0]),
    .res_accept   (res_accept[0]),
    .res_push     (res_push[0]),
    .res_beat0    (res_beat0[0]),
    .res_beat1    (res_beat1[0])
  );

  rja_lane #(
    .LANE_MULTIPLIERS (LANE_MULTIPLIERS),
    .LANE_INDEX       (1)
  ) u_lane1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fetch_want   (fetch_want[1]),
    .disp_valid   (disp_valid[1]),
    .disp_none    (disp_none[1]),
    .disp_obs     (disp_obs),
    .disp_cam     (disp_cam),
    .pose0_q      (bank_q[BANK_POSE0]),
    .pose1_q      (bank_q[BANK_POSE1]),
    .lmk0_q       (bank_q[BANK_LMK0]),
    .lmk1_q       (bank_q[BANK_LMK1]),
    .pose_q_valid (pose_q_valid[1]),
    .pose_q_word  (pose_q_word[1]),
    .lmk_q_valid  (lmk_q_valid[1]),
    .res_due      (res_due[1]),
    .res_accept   (res_accept[1]),
    .res_push     (res_push[1]),
    .res_beat0    (res_beat0[1]),
    .res_beat1    (res_beat1[1])
  );

  // ==========================================================================
  // Output queue
  // ==========================================================================

  rja_output_queue u_output_queue (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .res_due    (res_due),
    .res_accept (res_accept),
    .res_push   (res_push),
    .res_beat0  (res_beat0),
    .res_beat1  (res_beat1),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_last   (res_last),
    .res_data   (res_data),
    .obs_done   (obs_done)
  );

endmodule
