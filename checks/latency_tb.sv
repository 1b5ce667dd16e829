// ============================================================================
// latency_tb.sv
// Harness measuring FIFO-read-to-first-beat latency
// ============================================================================

`timescale 1ns/1ps

module latency_tb;

  import latency_config::*;

  localparam int          LATENCY_LIMIT = 72;
  localparam real         CORE_PERIOD   = 7.5;
  localparam real         FABRIC_PERIOD = 20.0;
  localparam logic [13:0] ADDR_CTRL     = 14'h0004;
  localparam logic [13:0] ADDR_FIFO     = 14'h3000;
  localparam int          OBS_MAX       = 1000;

  // --------------------------------------------------------------------------
  // Clocks and pins
  // --------------------------------------------------------------------------

  logic   clk_core     = 1'b0;
  logic   clk_fabric   = 1'b0;
  logic   rst_core_n   = 1'b0;
  logic   rst_fabric_n = 1'b0;
  longint cycle        = 0;

  initial begin
    #1.3;
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  always #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;

  always @(posedge clk_core) cycle <= cycle + 1;

  logic         hsel   = 1'b0;
  logic [13:0]  haddr  = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize  = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic         res_last;
  logic [191:0] res_data;

  inverell_rja #(
    .LANE_MULTIPLIERS (LANE_MULTIPLIERS)
  ) dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .ahb_hrdata    (hrdata),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_last      (res_last),
    .res_data      (res_data)
  );

  // --------------------------------------------------------------------------
  // Bus transfers, one at a time
  // --------------------------------------------------------------------------

  int bus_errors = 0;

  task automatic write_word(input logic [13:0] address, input logic [31:0] value);
    @(posedge clk_fabric);
    #1.0;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = 1'b1;
    @(posedge clk_fabric);
    #1.0;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = value;
    do @(posedge clk_fabric); while (hreadyout !== 1'b1);
    if (hresp !== 1'b0) begin
      bus_errors++;
      $display("bus: write 0x%04h answered with ERROR", address);
    end
  endtask

  task automatic read_word(input logic [13:0] address);
    @(posedge clk_fabric);
    #1.0;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = 1'b0;
    @(posedge clk_fabric);
    #1.0;
    hsel   = 1'b0;
    htrans = 2'b00;
    do @(posedge clk_fabric); while (hreadyout !== 1'b1);
    if (hresp !== 1'b0) begin
      bus_errors++;
      $display("bus: read 0x%04h answered with ERROR", address);
    end
  endtask

  function automatic logic [13:0] camera_address(int camera, int register);
    return 14'h0100 + 14'(32 * camera + 4 * register);
  endfunction

  function automatic logic [13:0] pose_address(int keyframe, int word);
    return 14'h1000 + 14'(32 * keyframe + 8 * word);
  endfunction

  function automatic logic [13:0] landmark_address(int landmark);
    return 14'h2000 + 14'(8 * landmark);
  endfunction

  task automatic write_table(input logic [13:0] address, input logic [63:0] word);
    write_word(address, word[31:0]);
    write_word(address | 14'h4, word[63:32]);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus settings
  // --------------------------------------------------------------------------

  string       case_dir      = "tests/cases/workload";
  int          observations  = 240;
  int          ready_period  = 0;
  int          ready_low     = 0;
  int          host_every    = 4;
  logic [31:0] case_cameras  [24];
  logic [63:0] case_poses    [512];
  logic [63:0] case_landmarks [512];
  logic [63:0] case_obs      [OBS_MAX];

  // Deterministic draws, so that every simulator feeds the same gaps
  logic [31:0] draw_state = 32'h1234_5678;

  function automatic int draw(int limit);
    draw_state = draw_state ^ (draw_state << 13);
    draw_state = draw_state ^ (draw_state >> 17);
    draw_state = draw_state ^ (draw_state << 5);
    return int'(draw_state % 32'(limit));
  endfunction

  // Optional back-pressure, for the failure case
  always @(posedge clk_core) begin
    if (ready_period > 0)
      res_ready <= (cycle % ready_period) >= ready_low;
  end

  // --------------------------------------------------------------------------
  // Observation records
  // --------------------------------------------------------------------------

  longint read_cycle    [OBS_MAX];
  int     read_lane     [OBS_MAX];
  bit     bank_waited   [OBS_MAX];
  bit     lane_stalled  [OBS_MAX];
  bit     keyframe_done [128];
  bit     landmark_done [512];
  int     obs_of_key    [int];
  int     written       = 0;
  int     reads         = 0;
  int     results       = 0;
  int     fetching      [2] = '{-1, -1};
  int     lane_reads    [2][$];
  int     lane_active   [2][$];

  function automatic int result_key(logic [63:0] entry);
    return int'({entry[49:48], entry[47:41], entry[40:32]});
  endfunction

  // The k-th FIFO read takes the k-th entry written
  always @(posedge clk_core) begin
    if (rst_core_n && dut.u_dispatcher.pop) begin
      read_cycle[reads] = cycle;
      read_lane[reads]  = int'(dut.u_dispatcher.serve_lane);
      lane_reads[read_lane[reads]].push_back(reads);
      lane_active[read_lane[reads]].push_back(reads);
      reads++;
    end
  end

  // A lane fetch that waits for a bank stalls the whole lane, so it marks
  // every observation of that lane in flight, not only its own.
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (dut.u_bank_arbiter.fetch_load[lane] && lane_reads[lane].size() > 0)
          fetching[lane] = lane_reads[lane].pop_front();
        if (fetching[lane] >= 0 &&
            ((dut.u_bank_arbiter.pose_pend[lane] && !dut.u_bank_arbiter.pose_grant[lane]) ||
             (dut.u_bank_arbiter.lmk_pend[lane] && !dut.u_bank_arbiter.lmk_grant[lane])))
          for (int i = 0; i < lane_active[lane].size(); i++)
            bank_waited[lane_active[lane][i]] = 1;
      end
    end
  end

  // A dropped advance enable while an observation is in flight is noted
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (!dut.u_lane0.u_sequencer.advance_q)
        for (int i = 0; i < lane_active[0].size(); i++) lane_stalled[lane_active[0][i]] = 1;
      if (!dut.u_lane1.u_sequencer.advance_q)
        for (int i = 0; i < lane_active[1].size(); i++) lane_stalled[lane_active[1][i]] = 1;
    end
  end

  // --------------------------------------------------------------------------
  // Result link
  // --------------------------------------------------------------------------

  logic   beat_open     = 1'b0;
  longint beat_first    = 0;
  longint pending_first = 0;

  logic   measured         = 1'b0;
  logic   measured_waited  = 1'b0;
  int     measured_latency = 0;

  always @(posedge clk_core) begin
    measured <= 1'b0;
    if (res_valid === 1'b1 && !beat_open) begin
      beat_open  = 1'b1;
      beat_first = cycle;
    end
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      beat_open = 1'b0;
      if (res_last !== 1'b1) begin
        pending_first = beat_first;
      end else if (!obs_of_key.exists(int'(res_data[177:160]))) begin
        $error("result with landmark %0d keyframe %0d camera %0d matches no observation",
               res_data[168:160], res_data[175:169], res_data[177:176]);
      end else begin
        int index;
        int lane;
        index = obs_of_key[int'(res_data[177:160])];
        lane  = read_lane[index];
        results++;
        for (int i = 0; i < lane_active[lane].size(); i++)
          if (lane_active[lane][i] == index) begin
            lane_active[lane].delete(i);
            break;
          end
        $display("observation %0d lane %0d read %0d beat %0d latency %0d banks %s advance %s",
                 index, lane, read_cycle[index], pending_first, pending_first - read_cycle[index],
                 bank_waited[index] ? "waited" : "free", lane_stalled[index] ? "dropped" : "held");
        measured         <= 1'b1;
        measured_waited  <= bank_waited[index];
        measured_latency <= int'(pending_first - read_cycle[index]);
      end
    end
  end

  // The bound of the specification, for every observation without a bank wait
  property conflict_free_bound;
    @(posedge clk_core) measured && !measured_waited |-> measured_latency <= LATENCY_LIMIT;
  endproperty

  assert property (conflict_free_bound)
    else $error("latency %0d cycles above %0d without a bank conflict", measured_latency, LATENCY_LIMIT);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    longint start;

    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("observations=%d", observations));
    void'($value$plusargs("ready_period=%d", ready_period));
    void'($value$plusargs("ready_low=%d", ready_low));
    void'($value$plusargs("host_every=%d", host_every));
    if (observations > OBS_MAX)
      observations = OBS_MAX;

    $readmemh({case_dir, "/cameras.hex"}, case_cameras);
    $readmemh({case_dir, "/poses.hex"}, case_poses);
    $readmemh({case_dir, "/landmarks.hex"}, case_landmarks);
    $readmemh({case_dir, "/obs.hex"}, case_obs);
    for (int i = 0; i < observations; i++) begin
      if ($isunknown(case_obs[i]))
        $fatal(1, "observation %0d of %s is unreadable", i, case_dir);
      obs_of_key[result_key(case_obs[i])] = i;
    end
    if (obs_of_key.num() != observations)
      $fatal(1, "observations of %s share landmark, keyframe and camera", case_dir);

    // Both resets, ten fabric cycles. The design's own assertions start once
    // the reset has cleared the registers that they read.
    $assertoff(0, dut);
    repeat (10) @(posedge clk_fabric);
    #1.0;
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    $asserton(0, dut);
    repeat (10) @(posedge clk_fabric);

    // Cameras and the table words that the observations read
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 6; r++)
        write_word(camera_address(c, r), case_cameras[6 * c + r]);
    for (int i = 0; i < observations; i++) begin
      int keyframe;
      int landmark;
      keyframe = int'(case_obs[i][47:41]);
      landmark = int'(case_obs[i][40:32]);
      if (!keyframe_done[keyframe]) begin
        keyframe_done[keyframe] = 1;
        for (int w = 0; w < 4; w++)
          write_table(pose_address(keyframe, w), case_poses[4 * keyframe + w]);
      end
      if (!landmark_done[landmark]) begin
        landmark_done[landmark] = 1;
        write_table(landmark_address(landmark), case_landmarks[landmark]);
      end
    end
    write_word(ADDR_CTRL, 32'h1);

    // Bursts that back the FIFO up, single entries at random phases, and
    // host reads of the table words in use, which compete with the fetches
    while (written < observations) begin
      int burst;
      burst = (draw(3) == 0) ? 1 + draw(12) : 1;
      for (int b = 0; b < burst && written < observations; b++) begin
        write_word(ADDR_FIFO, case_obs[written][31:0]);
        write_word(ADDR_FIFO | 14'h4, case_obs[written][63:32]);
        written++;
        if (host_every > 0 && written % host_every == 0)
          read_word(pose_address(int'(case_obs[written - 1][47:41]), draw(4)));
      end
      repeat (draw(40)) @(posedge clk_fabric);
    end

    start = cycle;
    while (results < observations && cycle - start < 4000)
      @(posedge clk_core);
    repeat (4) @(posedge clk_core);

    if (results != observations)
      $error("%0d results for %0d observations", results, observations);
    if (bus_errors != 0)
      $error("%0d bus transfers answered with ERROR", bus_errors);
    $display("latency harness done: %0d observations, %0d results", observations, results);
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $fatal(1, "latency harness timed out");
  end

endmodule
