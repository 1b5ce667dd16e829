// ============================================================================
// rja_idle_tb.sv
// Idle power harness, outside the locked bench
// ============================================================================

`timescale 1ns/1ps

module rja_idle_tb;

  `include "rja_harness_dut.svh"

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam logic [13:0] ADDR_ID  = 14'h0000;
  localparam logic [31:0] ID_VALUE = 32'h524A_0001;

  localparam int MAX_OBSERVATIONS = 64;

  // Results must leave within this many cycles of the last FIFO write
  localparam longint RESULT_LIMIT = 4000;

  // Cycles left after the last result before the status reads
  localparam int DRAIN_CYCLES = 200;

  string  case_dir     = "tests/cases/workload";
  int     observations = 8;
  int     idle_cycles  = 2400;
  real    idle_from_ns = 0.0;
  bit     all_tables   = 1;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0]  cameras   [24];
  logic [63:0]  poses     [512];
  logic [63:0]  landmarks [512];
  logic [63:0]  entries   [1024];
  logic [383:0] expected  [1024];
  bit           taken     [MAX_OBSERVATIONS];

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL idle harness: [%0.1f ns] %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Result link
  // ==========================================================================

  assign res_ready = 1'b1;

  // Outputs are sampled at the falling edge, as the bench does
  logic [191:0] beat0;
  bit           have_beat0   = 0;
  int           results      = 0;
  int           unmatched    = 0;
  bit           in_window    = 0;
  int           window_beats = 0;

  always @(negedge clk_core) begin
    if (rst_core_n && res_valid === 1'b1 && res_ready) begin
      if (in_window)
        window_beats++;
      if (!have_beat0) begin
        if (res_last !== 1'b0)
          fail("beat 0 with res_last high");
        beat0      = res_data;
        have_beat0 = 1;
      end else begin
        bit found;
        found = 0;
        if (res_last !== 1'b1)
          fail("beat 1 with res_last low");
        for (int i = 0; i < observations && !found; i++)
          if (!taken[i] && {res_data, beat0} === expected[i]) begin
            taken[i] = 1;
            found    = 1;
          end
        if (!found) begin
          unmatched++;
          fail($sformatf("result %0d matches no written observation", results));
        end
        results++;
        have_beat0 = 0;
      end
    end
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================

  task automatic write_word(input logic [13:0] address, input logic [31:0] value, input string what);
    int tag = master.post(address, 1'b1, value);
    master.wait_tag(tag);
    if (master.status(tag) != OKAY)
      fail({what, ": write not answered OKAY"});
  endtask

  task automatic read_word(input logic [13:0] address, input string what, output logic [31:0] value);
    int tag = master.post(address, 1'b0, 32'h0);
    master.wait_tag(tag);
    value = master.data(tag);
    if (master.status(tag) != OKAY)
      fail({what, ": read not answered OKAY"});
  endtask

  // Low halves are posted without waiting, and each high half closes the word
  task automatic write_table_word(input logic [13:0] address, input logic [63:0] word);
    int low  = master.post(address, 1'b1, word[31:0]);
    int high = master.post(address | 14'h4, 1'b1, word[63:32]);
    master.wait_tag(high);
    if (master.status(low) != OKAY || master.status(high) != OKAY)
      fail($sformatf("table word at 0x%04h not answered OKAY", address));
  endtask

  task automatic wait_cleared(input string what);
    logic [31:0] status;
    for (int polls = 0; polls < 40; polls++) begin
      read_word(ADDR_FIFO_STAT, what, status);
      if (!status[16])
        return;
    end
    fail({what, ": FIFO_STAT bit 16 stays set"});
  endtask

  // ==========================================================================
  // Set-up
  // ==========================================================================

  task automatic reset_both();
    @(posedge clk_fabric);
    #1.0;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (5) @(posedge clk_fabric);
    #1.0;
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    wait_cleared("reset");
  endtask

  task automatic load_cameras();
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 6; r++)
        write_word(camera_address(c, r), cameras[6 * c + r], $sformatf("camera %0d register %0d", c, r));
  endtask

  task automatic load_tables();
    bit keyframe_loaded [128];
    bit landmark_loaded [512];
    for (int i = 0; i < observations; i++) begin
      keyframe_loaded[keyframe_of(entries[i])] = 1;
      landmark_loaded[landmark_of(entries[i])] = 1;
    end
    for (int k = 0; k < 128; k++)
      if (all_tables || keyframe_loaded[k])
        for (int w = 0; w < 4; w++)
          write_table_word(pose_address(k, w), poses[4 * k + w]);
    for (int l = 0; l < 512; l++)
      if (all_tables || landmark_loaded[l])
        write_table_word(landmark_address(l), landmarks[l]);
  endtask

  // Bursts of four entries, each after FIFO_STAT shows a free burst
  task automatic feed_observations();
    for (int first = 0; first < observations; first += 4) begin
      logic [31:0] status;
      int          last_tag = -1;
      int          count    = (observations - first < 4) ? observations - first : 4;
      int          tags [8];
      read_word(ADDR_FIFO_STAT, "FIFO_STAT before a burst", status);
      if (status[6:0] == 7'd0)
        fail("FIFO_STAT shows no free burst");
      for (int j = 0; j < count; j++) begin
        logic [63:0] entry = entries[first + j];
        tags[2 * j]     = master.post(ADDR_FIFO + 14'(8 * j), 1'b1, entry[31:0], 3'd2, (j == 0) ? NONSEQ : SEQ);
        tags[2 * j + 1] = master.post(ADDR_FIFO + 14'(8 * j + 4), 1'b1, entry[63:32], 3'd2, SEQ);
      end
      master.wait_tag(tags[2 * count - 1]);
      for (int t = 0; t < 2 * count; t++)
        if (master.status(tags[t]) != OKAY)
          fail($sformatf("FIFO beat %0d of observation %0d refused", t % 2, first + t / 2));
    end
  endtask

  task automatic check_rest();
    logic [31:0] value;
    read_word(ADDR_OBS_DONE, "OBS_DONE", value);
    if (value != 32'(observations))
      fail($sformatf("OBS_DONE %0d after %0d observations", value, observations));
    read_word(ADDR_FIFO_STAT, "FIFO_STAT", value);
    if (value != 32'd64)
      fail($sformatf("FIFO_STAT 0x%08h, an empty FIFO without overflow reads 0x00000040", value));
    read_word(ADDR_CTRL, "CTRL", value);
    if (value != 32'd1)
      fail($sformatf("CTRL 0x%08h, run is not set", value));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;
    longint      start_cycle;
    longint      window_core;
    longint      window_fabric;
    real         window_start;

    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("observations=%d", observations));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("all_tables=%d", all_tables));
    if (!$value$plusargs("idle_from_ns=%f", idle_from_ns))
      idle_from_ns = 0.0;
    if (observations < 1 || observations > MAX_OBSERVATIONS) begin
      fail($sformatf("+observations=%0d outside 1 to %0d", observations, MAX_OBSERVATIONS));
      $finish;
    end
    if (idle_cycles < 2000)
      fail($sformatf("+idle_cycles=%0d, the window needs at least 2000", idle_cycles));

    foreach (entries[i])
      entries[i] = '1;
    $readmemh({case_dir, "/cameras.hex"}, cameras);
    $readmemh({case_dir, "/poses.hex"}, poses);
    $readmemh({case_dir, "/landmarks.hex"}, landmarks);
    $readmemh({case_dir, "/obs.hex"}, entries);
    $readmemh({case_dir, "/expect.hex"}, expected);
    if (entries[observations - 1] === '1 || $isunknown(expected[observations - 1])) begin
      fail($sformatf("%s holds fewer than %0d observations", case_dir, observations));
      $finish;
    end

    master.skew = 4.0;
    #0.1;
    reset_both();
    $display("idle harness: reset released at %0.1f ns", $realtime);

    read_word(ADDR_ID, "ID", value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads 0x%08h", value));
    load_cameras();
    load_tables();
    $display("idle harness: cameras and tables loaded at %0.1f ns", $realtime);

    write_word(ADDR_CTRL, 32'd1, "CTRL.run");
    feed_observations();
    $display("idle harness: %0d observations written at %0.1f ns", observations, $realtime);

    start_cycle = core_cycle;
    while (results < observations && core_cycle - start_cycle < RESULT_LIMIT)
      @(posedge clk_core);
    if (results < observations)
      fail($sformatf("%0d of %0d results left within %0d cycles", results, observations, RESULT_LIMIT));
    $display("idle harness: last result left at %0.1f ns", $realtime);

    repeat (DRAIN_CYCLES) @(posedge clk_core);
    check_rest();
    master.wait_idle();
    $display("idle harness: set-up done at %0.1f ns", $realtime);

    // The window opens at a fixed time, which the simulator's activity count is told
    if ($realtime > idle_from_ns) begin
      fail($sformatf("set-up ended at %0.1f ns, after the window's start at %0.1f ns", $realtime, idle_from_ns));
      $finish;
    end
    #(idle_from_ns - $realtime);
    window_start  = $realtime;
    window_core   = core_cycle;
    window_fabric = fabric_cycle;
    in_window     = 1;
    #(idle_cycles * CORE_PERIOD);
    in_window = 0;

    if (window_beats != 0)
      fail($sformatf("%0d result beats in the idle window", window_beats));
    if (!master.idle_now())
      fail("AHB traffic in the idle window");
    if (results != observations || unmatched != 0)
      fail($sformatf("%0d results, %0d unmatched, %0d observations written", results, unmatched, observations));
    $display("IDLE window %0.3f ns to %0.3f ns, %0d clk_core cycles, %0d clk_fabric cycles",
             window_start, $realtime, core_cycle - window_core, fabric_cycle - window_fabric);
    $display("IDLE results %0d of %0d observations matched", results - unmatched, observations);
    if (failures == 0)
      $display("IDLE PASS");
    else
      $display("IDLE FAIL %0d failures", failures);
    $finish;
  end

endmodule
