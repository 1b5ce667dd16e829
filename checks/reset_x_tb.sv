// ============================================================================
// reset_x_tb.sv
// Minimum-length resets from an unknown start
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real FABRIC_PERIOD = 20.0;
  localparam real CORE_PERIOD   = 7.5;
  localparam int  RESET_CYCLES  = 5;

  // Fabric-side and compute-side registers that a reset clears or sets
  localparam logic [13:0] READS [4] = '{14'h0000, 14'h0008, 14'h0004, 14'h000C};

  // --------------------------------------------------------------------------
  // Clocks and pins
  // --------------------------------------------------------------------------

  logic clk_core     = 1'b0;
  logic clk_fabric   = 1'b0;
  logic rst_core_n   = 1'bx;
  logic rst_fabric_n = 1'bx;

  initial begin
    #1.3;
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    forever begin
      #(FABRIC_PERIOD / 2.0);
      clk_fabric = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      clk_fabric = 1'b0;
    end
  end

  // Every other input is unknown until the bus goes idle after the reset
  logic         ahb_hsel   = 1'bx;
  logic [13:0]  ahb_haddr  = 'x;
  logic [1:0]   ahb_htrans = 'x;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize  = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         res_ready  = 1'bx;
  logic [7:0]   scan_in    = 'x;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         res_valid;
  logic         res_last;
  logic [191:0] res_data;
  logic [7:0]   scan_out;
  logic         released = 1'b0;
  wire          ahb_hready;

  // One slave on the bus, so HREADY follows its own HREADYOUT
  assign ahb_hready = released ? ahb_hreadyout : 1'bx;

  inverell_rja dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (scan_in),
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

  // --------------------------------------------------------------------------
  // Trace markers
  // --------------------------------------------------------------------------

  // The control outputs must be known while check_control is high, and the
  // read data while check_rdata is high, up to the edge that answers a read.
  logic check_control = 1'b0;
  logic check_rdata   = 1'b0;
  int   answered      = 0;

  task automatic read_word(input logic [13:0] address);
    @(posedge clk_fabric);
    #1.0;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    @(posedge clk_fabric);
    #1.0;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    for (int wait_cycle = 0; wait_cycle < 64; wait_cycle++) begin
      @(negedge clk_fabric);
      if (ahb_hreadyout !== 1'b0) begin
        if (ahb_hresp === 1'b0) begin
          check_rdata = 1'b1;
          answered++;
        end
        @(posedge clk_fabric);
        #0.1;
        check_rdata = 1'b0;
        return;
      end
    end
    $display("read of 0x%04h not answered within 64 fabric cycles", address);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  string trace = "reset_x.vcd";

  initial begin
    void'($value$plusargs("trace=%s", trace));
    $dumpfile(trace);
    $dumpvars(1, reset_x_tb);

    // The design's assertions read registers that only the reset defines
    $assertoff(0, dut);

    // Both resets together, for exactly the minimum length, asserted and
    // released just after a fabric edge as the SoC does
    @(posedge clk_fabric);
    #1.0;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_fabric);
    #1.0;
    rst_core_n    = 1'b1;
    rst_fabric_n  = 1'b1;
    check_control = 1'b1;
    $asserton(0, dut);

    // Idle bus, with the data pins still unknown
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    released   = 1'b1;

    // The compute side leaves reset within a few fabric cycles
    repeat (8) @(posedge clk_fabric);
    foreach (READS[i])
      read_word(READS[i]);
    repeat (20) @(posedge clk_fabric);

    $display("reset harness done: %0d of %0d reads answered", answered, $size(READS));
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "reset harness timed out");
  end

endmodule
