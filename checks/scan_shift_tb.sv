// ============================================================================
// scan_shift_tb.sv
// Shift flush of all eight scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 50.0;

  int length [CHAINS];
  int extra   = 64;
  int longest = 0;

  logic             clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks at the shift period and in phase, as no chain crosses a clock
  always #(PERIOD / 2.0) clk = ~clk;

  inverell_rja dut (
    .clk_core      (clk),
    .clk_fabric    (clk),
    .rst_core_n    (1'b1),
    .rst_fabric_n  (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (14'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .res_valid     (),
    .res_ready     (1'b1),
    .res_last      (),
    .res_data      ()
  );

  // One pseudo-random sequence per chain, the same in every simulator
  logic [31:0] state [CHAINS];

  function automatic logic next_bit(int chain);
    state[chain] = state[chain] ^ (state[chain] << 13);
    state[chain] = state[chain] ^ (state[chain] >> 17);
    state[chain] = state[chain] ^ (state[chain] << 5);
    return state[chain][0];
  endfunction

  logic pattern    [CHAINS][$];
  int   compared   [CHAINS];
  int   mismatches [CHAINS];
  int   first_bad  [CHAINS];

  // Bits go in and are read at the falling edge, half a period from the shift
  initial begin
    void'($value$plusargs("extra=%d", extra));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no length given for chain %0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
      state[chain]      = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      first_bad[chain]  = -1;
    end

    for (int cycle = 0; cycle < longest + extra; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        age = cycle - length[chain];
        if (age >= 0 && age < extra) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][age]) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end
        end
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d length %0d compared %0d mismatches %0d first %0d",
               chain, length[chain], compared[chain], mismatches[chain], first_bad[chain]);
    $display("scan harness done after %0d shift cycles", longest + extra);
    $finish;
  end

endmodule
