// ============================================================================
// rja_harness_dut.svh
// Design, clocks, bus master and register map of the harnesses
// ============================================================================

  // ==========================================================================
  // Clocks, resets and pins
  // ==========================================================================

  localparam real CORE_PERIOD   = 7.5;
  localparam real CORE_PHASE    = 1.3;
  localparam real FABRIC_PERIOD = 20.0;

  logic   clk_core     = 1'b0;
  logic   clk_fabric   = 1'b0;
  longint core_cycle   = 0;
  longint fabric_cycle = 0;
  logic   rst_core_n   = 1'b1;
  logic   rst_fabric_n = 1'b1;

  logic         ahb_hsel;
  logic [13:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         res_valid;
  logic         res_ready;      // driven by the harness
  logic         res_last;
  logic [191:0] res_data;
  logic [7:0]   scan_out;

  initial begin
    #(CORE_PHASE);
    forever begin
      core_cycle++;
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fabric_cycle++;
      clk_fabric = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      clk_fabric = 1'b0;
    end
  end

  // ==========================================================================
  // Design and bus master
  // ==========================================================================

  // This file is included in the body of each harness, not instantiated, so
  // that the design stays at <harness>.dut, the scope that the idle power
  // run records its activity in.
  inverell_rja dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_last      (res_last),
    .res_data      (res_data)
  );

  rja_ahb_master master (
    .clk        (clk_fabric),
    .rst_n      (rst_fabric_n),
    .core_cycle (core_cycle),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hrdata     (ahb_hrdata)
  );

  // ==========================================================================
  // Register map and bus codes
  // ==========================================================================

  localparam logic [13:0] ADDR_CTRL      = 14'h0004;
  localparam logic [13:0] ADDR_FIFO_STAT = 14'h0008;
  localparam logic [13:0] ADDR_OBS_DONE  = 14'h000C;
  localparam logic [13:0] ADDR_FIFO      = 14'h3000;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  function automatic logic [13:0] camera_address(int camera, int register);
    return 14'(32'h100 + 32 * camera + 4 * register);
  endfunction

  function automatic logic [13:0] pose_address(int keyframe, int word);
    return 14'(32'h1000 + 32 * keyframe + 8 * word);
  endfunction

  function automatic logic [13:0] landmark_address(int landmark);
    return 14'(32'h2000 + 8 * landmark);
  endfunction

  function automatic int keyframe_of(logic [63:0] entry);
    return int'(entry[47:41]);
  endfunction

  function automatic int landmark_of(logic [63:0] entry);
    return int'(entry[40:32]);
  endfunction
