// ============================================================================
// inverell_rja_tb.sv
// Self-checking testbench of the residual and Jacobian array
// ============================================================================

`timescale 1ns/1ps

module inverell_rja_tb;

  // ==========================================================================
  // Clocks, resets and pins
  // ==========================================================================

  localparam real FABRIC_PERIOD = 20.0;
  localparam real CORE_PHASE    = 1.3;
  localparam real RESET_NS      = 100.0;

  // Longest clear sequence
  localparam int CLEAR_FABRIC_EDGES = 13;
  localparam int CLEAR_CORE_EDGES   = 9;

  real    core_period = 7.5;
  logic   clk_core    = 1'b0;
  logic   clk_fabric  = 1'b0;
  longint core_cycle  = 0;
  longint fabric_cycle = 0;

  // Period in force and stop of each clock, changed only by reset_clocks.
  // A stopped clock halts after its low half and gives its next rising edge
  // at the moment it is started again.
  real    core_running     = 7.5;
  bit     core_stopped     = 0;
  real    core_last_edge   = 0.0;
  real    fabric_running   = FABRIC_PERIOD;
  bit     fabric_stopped   = 0;
  real    fabric_last_edge = 0.0;

  logic rst_core_n   = 1'b1;
  logic rst_fabric_n = 1'b1;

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
  logic         res_ready;
  logic         res_last;
  logic [191:0] res_data;
  logic [7:0]   scan_out;

  // The counters step just before the edge, so a process woken by an edge
  // reads the number of that edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.5;
    core_running = core_period;
    #(CORE_PHASE);
    forever begin
      core_cycle++;
      clk_core       = 1'b1;
      core_last_edge = $realtime;
      #(core_running / 2.0);
      clk_core = 1'b0;
      #(core_running / 2.0);
      if (core_stopped)
        wait (!core_stopped);
    end
  end

  initial begin
    forever begin
      #(fabric_running / 2.0);
      if (fabric_stopped)
        wait (!fabric_stopped);
      fabric_cycle++;
      clk_fabric       = 1'b1;
      fabric_last_edge = $realtime;
      #(fabric_running / 2.0);
      clk_fabric = 1'b0;
    end
  end

  // ==========================================================================
  // Design and bench components
  // ==========================================================================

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

  logic         pair_valid;
  logic [383:0] pair_data;
  longint       pair_first_cycle;
  real          pair_time;

  rja_result_monitor monitor (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .core_cycle       (core_cycle),
    .res_valid        (res_valid),
    .res_last         (res_last),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .pair_first_cycle (pair_first_cycle),
    .pair_time        (pair_time)
  );

  rja_scoreboard scoreboard (
    .clk              (clk_core),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .pair_first_cycle (pair_first_cycle),
    .pair_time        (pair_time)
  );

  // ==========================================================================
  // Addresses and codes
  // ==========================================================================

  localparam logic [13:0] ADDR_ID        = 14'h0000;
  localparam logic [13:0] ADDR_CTRL      = 14'h0004;
  localparam logic [13:0] ADDR_FIFO_STAT = 14'h0008;
  localparam logic [13:0] ADDR_OBS_DONE  = 14'h000C;
  localparam logic [13:0] ADDR_FIFO      = 14'h3000;
  localparam logic [31:0] ID_VALUE       = 32'h524A_0001;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] ERROR  = 2'd1;
  localparam logic [1:0] ABORT  = 2'd2;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  localparam int EXPECT_OKAY   = 0;
  localparam int EXPECT_ERROR  = 1;
  localparam int EXPECT_EITHER = 2;

  localparam int SIDE_FABRIC  = 0;
  localparam int SIDE_COMPUTE = 1;
  localparam int SIDE_ANY     = 2;

  localparam int POLICY_NORMAL    = 0;
  localparam int POLICY_FORBIDDEN = 1;
  localparam int POLICY_OPTIONAL  = 2;
  localparam int POLICY_CAPTURE   = 3;

  localparam int REFUSE_NONE  = 0;
  localparam int REFUSE_FULL  = 1;
  localparam int REFUSE_RESET = 2;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_COUNT  = 3;

  // Register masks of FOCAL to MINDEPTH
  localparam logic [31:0] CAMERA_MASK [6] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                              32'hFFFF_FFFF, 32'h8001_FFFF, 32'h0007_FFFF};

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

  function automatic int camera_of(logic [63:0] entry);
    return int'(entry[49:48]);
  endfunction

  // ==========================================================================
  // Procedures
  // ==========================================================================

  // The procedures are methods so that each stays one routine when built
  // instead of being copied into every caller.
  class bench_procedures;

    // ========================================================================
    // Failures and random numbers
    // ========================================================================

    string       test_name   = "";
    int unsigned seed        = 1;
    int unsigned random_state;
    int          failures    = 0;
    string       first_failure = "";
    real         first_time  = 0.0;
    real         run_limit_ns = 3.0e6;

    function void fail(string message);
      failures++;
      if (failures == 1) begin
        first_failure = message;
        first_time    = $realtime;
      end
      if (case_failure == "")
        case_failure = message;
      case_printed++;
      if (failures <= 30 || case_printed <= 6)
        $display("[%0t] ERROR %s: %s", $time, test_name, message);
    endfunction

    function int unsigned random_next();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random_next() % limit);
    endfunction

    function real compute_wait_limit();
      return 12.0 + $ceil(9.0 * ((slowest_core > core_period) ? slowest_core : core_period) / FABRIC_PERIOD);
    endfunction

    // Bound of the clear sequence
    function real clear_bound();
      return real'(CLEAR_FABRIC_EDGES) * fabric_running + real'(CLEAR_CORE_EDGES) * core_running;
    endfunction

    // ========================================================================
    // Vector cases
    // ========================================================================

    localparam int MAX_OBSERVATIONS = 4096;

    logic [31:0]  case_cameras   [24];
    logic [63:0]  case_poses     [512];
    logic [63:0]  case_landmarks [512];
    logic [63:0]  case_obs       [MAX_OBSERVATIONS];
    logic [383:0] case_expect    [MAX_OBSERVATIONS];
    logic [31:0]  case_count_word [1];
    int           case_count = 0;
    string        case_label = "";

    function bit file_exists(string path);
      int handle = $fopen(path, "r");
      if (handle == 0)
        return 0;
      $fclose(handle);
      return 1;
    endfunction

    function bit case_exists(string name);
      return file_exists({"tests/cases/", name, "/count.hex"});
    endfunction

    task load_case(input string name);
      string directory = {"tests/cases/", name, "/"};
      string files [6] = '{"cameras.hex", "poses.hex", "landmarks.hex", "obs.hex", "expect.hex", "count.hex"};
      bit    complete  = 1;

      case_label = name;
      case_count = 0;
      foreach (files[i])
        if (!file_exists({directory, files[i]})) begin
          fail({"vector file missing: ", directory, files[i]});
          complete = 0;
        end
      if (!complete)
        return;

      foreach (case_obs[i])
        case_obs[i] = '1;
      foreach (case_expect[i])
        case_expect[i] = '1;
      $readmemh({directory, "cameras.hex"}, case_cameras);
      $readmemh({directory, "poses.hex"}, case_poses);
      $readmemh({directory, "landmarks.hex"}, case_landmarks);
      $readmemh({directory, "obs.hex"}, case_obs);
      $readmemh({directory, "expect.hex"}, case_expect);
      $readmemh({directory, "count.hex"}, case_count_word);
      case_count = int'(case_count_word[0]);

      // An unwritten line keeps its all-ones fill
      if (case_count <= 0 || case_count >= MAX_OBSERVATIONS) begin
        fail($sformatf("case %s gives %0d observations", name, case_count));
        case_count = 0;
      end else if (case_obs[case_count - 1] === '1 || case_expect[case_count - 1] === '1 ||
                   case_obs[case_count] !== '1 || case_expect[case_count] !== '1) begin
        fail($sformatf("case %s: count.hex does not agree with obs.hex and expect.hex", name));
      end
      $display("case %s: %0d observations", name, case_count);
    endtask

    // ========================================================================
    // Transfers with checked outcomes
    // ========================================================================

    int          posted_tag    [$];
    int          posted_expect [$];
    int          posted_side   [$];
    bit          posted_read   [$];
    logic [31:0] posted_value  [$];
    logic [31:0] posted_mask   [$];
    string       posted_what   [$];
    int          host_max_waits = 0;

    function void check_response(int tag, int expect_code, int side, string what);
      logic [1:0] outcome = master.status(tag);
      int         waits   = master.waits(tag);

      if (outcome == ABORT) begin
        fail({what, ": transfer cut by a reset"});
        return;
      end
      if (expect_code == EXPECT_OKAY && outcome != OKAY)
        fail({what, ": answered ERROR, OKAY expected"});
      if (expect_code == EXPECT_ERROR && outcome != ERROR)
        fail({what, ": answered OKAY, ERROR expected"});
      if (outcome == OKAY) begin
        if (side == SIDE_FABRIC && waits != 0)
          fail($sformatf("%s: %0d wait states on a fabric-side access", what, waits));
        if (side == SIDE_COMPUTE && waits == 0)
          fail({what, ": no wait state on a compute-side access"});
        if (side == SIDE_COMPUTE && real'(waits) > compute_wait_limit())
          fail($sformatf("%s: %0d wait states", what, waits));
        if (side == SIDE_COMPUTE && waits > host_max_waits)
          host_max_waits = waits;
      end
    endfunction

    function int post_checked(logic [13:0] address, logic write, logic [31:0] value,
                                        logic [31:0] mask, int expect_code, int side, string what);
      int tag = master.post(address, write, write ? value : 32'h0);
      posted_tag.push_back(tag);
      posted_expect.push_back(expect_code);
      posted_side.push_back(side);
      posted_read.push_back(!write);
      posted_value.push_back(value);
      posted_mask.push_back(mask);
      posted_what.push_back(what);
      return tag;
    endfunction

    task finish_posted();
      if (posted_tag.size() > 0)
        master.wait_tag(posted_tag[posted_tag.size() - 1]);
      foreach (posted_tag[i]) begin
        master.wait_tag(posted_tag[i]);
        check_response(posted_tag[i], posted_expect[i], posted_side[i], posted_what[i]);
        if (posted_read[i] && master.status(posted_tag[i]) == OKAY &&
            ((master.data(posted_tag[i]) ^ posted_value[i]) & posted_mask[i]) != 0)
          fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", posted_what[i],
                         master.data(posted_tag[i]), posted_value[i], posted_mask[i]));
      end
      posted_tag.delete();
      posted_expect.delete();
      posted_side.delete();
      posted_read.delete();
      posted_value.delete();
      posted_mask.delete();
      posted_what.delete();
    endtask

    task write_register(input logic [13:0] address, input logic [31:0] value,
                                  input int expect_code, input int side, input string what);
      void'(post_checked(address, 1'b1, value, 32'h0, expect_code, side, what));
      finish_posted();
    endtask

    task check_read(input logic [13:0] address, input logic [31:0] value, input logic [31:0] mask,
                              input int side, input string what);
      void'(post_checked(address, 1'b0, value, mask, EXPECT_OKAY, side, what));
      finish_posted();
    endtask

    task read_register(input logic [13:0] address, input int side, input string what,
                                 output logic [31:0] value);
      int tag = post_checked(address, 1'b0, 32'h0, 32'h0, EXPECT_OKAY, side, what);
      finish_posted();
      value = master.data(tag);
    endtask

    task expect_error(input logic [13:0] address, input logic write, input logic [31:0] value,
                                input logic [2:0] size, input string what);
      int tag = master.post(address, write, value, size);
      master.wait_tag(tag);
      check_response(tag, EXPECT_ERROR, SIDE_ANY, what);
    endtask

    // ========================================================================
    // Tables and cameras
    // ========================================================================

    logic [63:0] pose_shadow     [512];
    logic [63:0] landmark_shadow [512];
    logic [31:0] camera_shadow   [24];
    bit          keyframe_used   [128];
    bit          landmark_used   [512];

    function void post_word(logic [13:0] address, logic [63:0] word, string what);
      void'(post_checked(address, 1'b1, word[31:0], 32'h0, EXPECT_OKAY, SIDE_FABRIC, {what, " low half"}));
      void'(post_checked(address | 14'h4, 1'b1, word[63:32], 32'h0, EXPECT_OKAY, SIDE_COMPUTE, {what, " high half"}));
    endfunction

    function void post_word_check(logic [13:0] address, logic [63:0] word, string what);
      void'(post_checked(address, 1'b0, word[31:0], 32'hFFFF_FFFF, EXPECT_OKAY, SIDE_COMPUTE, {what, " low half read"}));
      void'(post_checked(address | 14'h4, 1'b0, word[63:32], 32'hFFFF_FFFF, EXPECT_OKAY, SIDE_FABRIC, {what, " high half read"}));
    endfunction

    task write_keyframe(input int keyframe, input logic [63:0] words [4]);
      for (int w = 0; w < 4; w++) begin
        post_word(pose_address(keyframe, w), words[w], $sformatf("keyframe %0d word %0d", keyframe, w));
        pose_shadow[4 * keyframe + w] = words[w];
      end
    endtask

    function void post_keyframe(int keyframe);
      for (int w = 0; w < 4; w++) begin
        post_word(pose_address(keyframe, w), case_poses[4 * keyframe + w], $sformatf("keyframe %0d word %0d", keyframe, w));
        pose_shadow[4 * keyframe + w] = case_poses[4 * keyframe + w];
      end
    endfunction

    function void post_landmark(int landmark);
      post_word(landmark_address(landmark), case_landmarks[landmark], $sformatf("landmark %0d", landmark));
      landmark_shadow[landmark] = case_landmarks[landmark];
    endfunction

    task load_cameras();
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 6; r++) begin
          void'(post_checked(camera_address(c, r), 1'b1, case_cameras[6 * c + r], 32'h0, EXPECT_OKAY, SIDE_COMPUTE,
                             $sformatf("camera %0d register %0d write", c, r)));
          camera_shadow[6 * c + r] = case_cameras[6 * c + r];
        end
      finish_posted();
    endtask

    task check_cameras();
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 6; r++)
          void'(post_checked(camera_address(c, r), 1'b0, camera_shadow[6 * c + r], CAMERA_MASK[r], EXPECT_OKAY,
                             SIDE_COMPUTE, $sformatf("camera %0d register %0d read", c, r)));
      finish_posted();
    endtask

    task load_all_tables();
      for (int k = 0; k < 128; k++) begin
        post_keyframe(k);
        keyframe_used[k] = 1;
      end
      for (int l = 0; l < 512; l++) begin
        post_landmark(l);
        landmark_used[l] = 1;
      end
      finish_posted();
    endtask

    // Loads only what the picked observations read
    int picks [$];

    task load_tables_for_picks();
      foreach (picks[i]) begin
        int k = keyframe_of(case_obs[picks[i]]);
        int l = landmark_of(case_obs[picks[i]]);
        if (!keyframe_used[k]) begin
          keyframe_used[k] = 1;
          post_keyframe(k);
        end
        if (!landmark_used[l]) begin
          landmark_used[l] = 1;
          post_landmark(l);
        end
      end
      finish_posted();
    endtask

    function void pick_observations(int keyframe_limit, int count);
      picks.delete();
      for (int i = 0; i < case_count && picks.size() < count; i++)
        if (keyframe_of(case_obs[i]) < keyframe_limit)
          picks.push_back(i);
    endfunction

    function int unused_landmark(int parity);
      for (int tries = 0; tries < 4096; tries++) begin
        int l = 2 * random_below(256) + parity;
        if (!landmark_used[l])
          return l;
      end
      return -1;
    endfunction

    function int unused_keyframe(int parity);
      for (int tries = 0; tries < 1024; tries++) begin
        int k = 2 * random_below(64) + parity;
        if (!keyframe_used[k])
          return k;
      end
      return -1;
    endfunction

    function logic [63:0] random_word();
      return {random_next(), random_next()};
    endfunction

    // Writes a word that no observation reads and reads both halves back
    task table_round_trip(input logic [13:0] address, input string what);
      logic [63:0] word = random_word();
      post_word(address, word, what);
      post_word_check(address, word, what);
      finish_posted();
    endtask

    // ========================================================================
    // Observation feed
    // ========================================================================

    int     fed_id       [$];
    int     fed_source   [$];
    real    fed_time     [$];
    longint fed_cycle    [$];
    bit     fed_accepted [$];

    int  feed_list [$];
    int  feed_policy_list [$];
    bit  feed_stopped       = 0;
    int  refused_entries    = 0;

    function void queue_feed(int index, int policy = POLICY_NORMAL);
      feed_list.push_back(index);
      feed_policy_list.push_back(policy);
    endfunction

    function logic [13:0] burst_base();
      return 14'(ADDR_FIFO + 32 * random_below(128));
    endfunction

    // Registers one entry from the outcomes of its two beats
    function int register_entry(int index, int low_tag, int high_tag, int policy, int refusal);
      logic [1:0] low      = master.status(low_tag);
      logic [1:0] high     = master.status(high_tag);
      bit         accepted = (low == OKAY) && (high == OKAY);
      int         id       = -1;

      if (low == ERROR && high == OKAY)
        fail($sformatf("high beat of observation %0d accepted after its low beat was refused", index));
      if (low == OKAY && high == ERROR && refusal != REFUSE_RESET)
        fail($sformatf("high beat of observation %0d refused after its low beat was accepted", index));
      if ((low == ERROR || high == ERROR) && refusal == REFUSE_NONE)
        fail($sformatf("FIFO beat of observation %0d refused although FIFO_STAT showed room", index));
      if (low == OKAY && master.waits(low_tag) != 0)
        fail("wait state on a FIFO low beat");
      if (high == OKAY && master.waits(high_tag) != 0)
        fail("wait state on a FIFO high beat");
      if (low == ERROR || high == ERROR)
        refused_entries++;

      case (policy)
        POLICY_NORMAL:   id = scoreboard.add(case_expect[index], accepted ? 1 : 0, accepted ? 1 : 0, index, case_label);
        POLICY_OPTIONAL: id = scoreboard.add(case_expect[index], 0, accepted ? 1 : 0, index, case_label);
        POLICY_CAPTURE:  id = -1;
        default:         id = scoreboard.add(case_expect[index], 0, 0, index, case_label);
      endcase

      fed_id.push_back(id);
      fed_source.push_back(index);
      fed_time.push_back(master.finish_time(high_tag));
      fed_cycle.push_back(master.finish_cycle(high_tag));
      fed_accepted.push_back(accepted);
      return id;
    endfunction

    // Posts the beats of up to four entries as one incrementing burst
    int burst_low  [4];
    int burst_high [4];

    function void post_burst(int indices [4], int count, int busy_cycles = 0);
      logic [13:0] base = burst_base();
      for (int j = 0; j < count; j++) begin
        logic [63:0] entry = case_obs[indices[j]];
        burst_low[j]  = master.post(base + 14'(8 * j), 1'b1, entry[31:0], 3'd2, (j == 0) ? NONSEQ : SEQ,
                                    0, (j > 0 && busy_cycles > 0) ? random_below(busy_cycles + 1) : 0);
        burst_high[j] = master.post(base + 14'(8 * j + 4), 1'b1, entry[63:32], 3'd2, SEQ,
                                    0, (busy_cycles > 0) ? random_below(busy_cycles + 1) : 0);
      end
    endfunction

    task read_fifo_stat(output logic [31:0] value, output bit ok);
      int tag = master.post(ADDR_FIFO_STAT, 1'b0, 32'h0);
      master.wait_tag(tag);
      value = master.data(tag);
      ok    = (master.status(tag) == OKAY);
      if (master.status(tag) == ERROR)
        fail("FIFO_STAT read answered ERROR");
      if (ok && master.waits(tag) != 0)
        fail("wait state on a FIFO_STAT read");
    endtask

    // Writes count entries of feed_list, one burst whenever FIFO_STAT shows room
    task feed(input int count, input int refusal = REFUSE_NONE);
      feed_stopped = 0;
      while (count > 0 && feed_list.size() > 0) begin
        logic [31:0] status;
        bit          ok;
        int          polls = 0;
        int          take;
        int          indices  [4];
        int          policies [4];

        do begin
          read_fifo_stat(status, ok);
          polls++;
          if (!ok || status[16]) begin
            feed_stopped = 1;
            return;
          end
          if (polls > 2000) begin
            fail("FIFO_STAT never showed a free burst");
            feed_stopped = 1;
            return;
          end
        end while (status[6:0] == 7'd0);
        if (status[6:0] > 7'd64)
          fail($sformatf("FIFO_STAT free space %0d above 64", status[6:0]));

        take = (count < 4) ? count : 4;
        if (feed_list.size() < take)
          take = feed_list.size();
        for (int j = 0; j < take; j++) begin
          indices[j]  = feed_list.pop_front();
          policies[j] = feed_policy_list.pop_front();
        end
        post_burst(indices, take);
        for (int j = 0; j < take; j++) begin
          master.wait_tag(burst_high[j]);
          void'(register_entry(indices[j], burst_low[j], burst_high[j], policies[j], refusal));
          if (refusal == REFUSE_RESET) begin
            traffic_low.push_back(burst_low[j]);
            traffic_high.push_back(burst_high[j]);
          end
          if (master.status(burst_high[j]) == ABORT)
            feed_stopped = 1;
          if (refusal == REFUSE_RESET && (master.status(burst_low[j]) == ERROR || master.status(burst_high[j]) == ERROR))
            feed_stopped = 1;
        end
        count -= take;
        if (feed_stopped)
          return;
      end
    endtask

    task feed_picks(input int first, input int count);
      for (int i = 0; i < count; i++)
        queue_feed(picks[(first + i) % picks.size()]);
      feed(count);
    endtask

    task wait_results(input int limit_cycles, input string what);
      longint start = core_cycle;
      while (scoreboard.outstanding > 0) begin
        @(posedge clk_core);
        if (core_cycle - start > longint'(limit_cycles)) begin
          fail($sformatf("%s: %0d results still missing after %0d cycles", what, scoreboard.outstanding, limit_cycles));
          return;
        end
      end
    endtask

    task wait_core(input int cycles);
      repeat (cycles) @(posedge clk_core);
    endtask

    task wait_fabric(input int cycles);
      repeat (cycles) @(posedge clk_fabric);
    endtask

    // ========================================================================
    // Status checks at rest
    // ========================================================================

    longint obs_done_base = 0;
    bit     overflow_expected = 0;

    task check_obs_done(input string what);
      logic [31:0] value;
      read_register(ADDR_OBS_DONE, SIDE_COMPUTE, {what, ": OBS_DONE read"}, value);
      if (value != 32'(monitor.pairs - obs_done_base))
        fail($sformatf("%s: OBS_DONE %0d, %0d results left since the compute reset", what, value,
                       monitor.pairs - obs_done_base));
    endtask

    task check_fifo_stat(input int entries, input string what);
      logic [31:0] value;
      bit          ok;
      read_fifo_stat(value, ok);
      if (ok && value != {23'h0, overflow_expected, 1'b0, 7'((256 - entries) / 4)})
        fail($sformatf("%s: FIFO_STAT 0x%08h, expected %0d free bursts, overflow %0d", what, value,
                       (256 - entries) / 4, overflow_expected));
    endtask

    task check_fifo_empty(input string what);
      check_fifo_stat(0, what);
    endtask

    task set_run(input bit run);
      write_register(ADDR_CTRL, {31'h0, run}, EXPECT_OKAY, SIDE_COMPUTE, "CTRL write");
    endtask

    task wait_compute_ready(input string what);
      logic [31:0] value;
      bit          ok;
      for (int polls = 0; polls < 40; polls++) begin
        read_fifo_stat(value, ok);
        if (ok && !value[16])
          return;
      end
      fail({what, ": FIFO_STAT bit 16 stays set"});
    endtask

    // ========================================================================
    // Reset
    // ========================================================================

    // Both resets together at the minimum length, released after a fabric edge
    task power_up_reset();
      @(posedge clk_fabric);
      #1.0;
      rst_core_n   = 1'b0;
      rst_fabric_n = 1'b0;
      wait_fabric(2);
      master.checks_enabled = 1;
      wait_fabric(3);
      #1.0;
      rst_core_n   = 1'b1;
      rst_fabric_n = 1'b1;
      monitor.checks_enabled = 1;
      obs_done_base = monitor.pairs;
      wait_compute_ready("power-up reset");
    endtask

    // ========================================================================
    // Run: workload
    // ========================================================================

    task run_workload();
      real    rate;
      longint cycles;

      load_case("workload");
      if (case_count == 0)
        return;
      load_cameras();
      load_all_tables();
      set_run(1);
      monitor.phase_check = 1;

      for (int i = 0; i < case_count; i++)
        queue_feed(i);
      monitor.clear_window();
      feed(case_count);
      wait_results(2000 + 40 * case_count, "workload");

      cycles = monitor.last_beat - monitor.first_beat + 1;
      rate   = 1000.0 * real'(monitor.pairs_since) / real'(cycles);
      $display("FIGURE obs_per_kcycle %0.1f", rate);
      $display("FIGURE cycles %0d", cycles);
      if (monitor.pairs_since != longint'(case_count))
        fail($sformatf("%0d results in the window, %0d observations written", monitor.pairs_since, case_count));
      if (rate < 75.0)
        fail($sformatf("throughput %0.1f observations per 1000 cycles, below 75.0", rate));

      wait_core(100);
      check_obs_done("workload");
      check_fifo_empty("workload");
    endtask

    // ========================================================================
    // Run: formats
    // ========================================================================

    task run_formats();
      int flag_count [5] = '{0, 0, 0, 0, 0};
      int inliers = 0;

      load_case("formats");
      if (case_count == 0)
        return;
      pick_observations(128, case_count);
      load_cameras();
      load_tables_for_picks();
      set_run(1);
      monitor.phase_check = 1;

      for (int i = 0; i < case_count; i++) begin
        logic [191:0] beat1 = case_expect[i][383:192];
        for (int f = 0; f < 5; f++)
          flag_count[f] += int'(beat1[178 + f]);
        if (beat1[179] && beat1[159:144] == 16'hFFFF)
          inliers++;
        queue_feed(i);
      end
      $display("formats: flags depth %0d weight %0d (inliers %0d) residual %0d jacobian %0d internal %0d",
               flag_count[0], flag_count[1], inliers, flag_count[2], flag_count[3], flag_count[4]);
      if (inliers == 0 || flag_count[0] == 0 || flag_count[3] == 0)
        fail("formats case lacks a weight inlier, a depth or a Jacobian saturation");

      feed(case_count);
      wait_results(2000 + 40 * case_count, "formats");
      wait_core(100);
      check_obs_done("formats");
      check_fifo_empty("formats");
    endtask

    // ========================================================================
    // Run: latency
    // ========================================================================

    task run_latency();
      longint worst = 0;
      longint best  = 1 << 30;

      load_case("workload");
      if (case_count == 0)
        return;
      pick_observations(12, 80);
      if (picks.size() < 80)
        fail($sformatf("latency: %0d observations on keyframes 0 to 11, 80 needed", picks.size()));
      load_cameras();
      load_tables_for_picks();
      set_run(1);
      monitor.phase_check = 1;

      // Lone entries at random phases of the read slots
      for (int i = 0; i < 40; i++) begin
        int     id;
        longint start;
        longint latency;

        wait_fabric(random_below(40));
        queue_feed(picks[i]);
        feed(1);
        id    = fed_id[fed_id.size() - 1];
        start = core_cycle;
        while (scoreboard.seen[id] == 0 && core_cycle - start < 1000)
          @(posedge clk_core);
        if (scoreboard.seen[id] == 0) begin
          fail($sformatf("observation %0d gave no result", picks[i]));
          break;
        end
        latency = scoreboard.arrival_cycle[id] - fed_cycle[fed_cycle.size() - 1];
        if (latency > worst)
          worst = latency;
        if (latency < best)
          best = latency;
      end
      $display("latency: %0d to %0d cycles from the high beat to beat 0", best, worst);
      $display("FIGURE latency_port_cycles %0d", worst);
      if (worst > 100)
        fail($sformatf("latency %0d cycles at the ports, above 72 + 4 + 24 = 100", worst));

      // An entry waits less than one slot spacing for its read slot, and the
      // two clocks add at most one cycle of spread to the crossing.
      if (worst - best > longint'(monitor.SLOT_SPACING))
        fail($sformatf("latency from the high beat spreads over %0d cycles, more than %0d", worst - best,
                       monitor.SLOT_SPACING));

      // The same read slots at full load
      for (int i = 40; i < picks.size(); i++)
        queue_feed(picks[i]);
      feed(picks.size() - 40);
      wait_results(4000, "latency at full load");
      check_obs_done("latency");
    endtask

    // ========================================================================
    // Run: banks
    // ========================================================================


    task host_traffic(input int accesses);
      for (int i = 0; i < accesses; i++) begin
        int parity = i % 2;
        wait_fabric(random_below(24));
        if (random_below(2) == 0) begin
          int k = unused_keyframe(parity);
          if (k >= 0)
            table_round_trip(pose_address(k, random_below(4)), $sformatf("unused keyframe %0d", k));
        end else begin
          int l = unused_landmark(parity);
          if (l >= 0)
            table_round_trip(landmark_address(l), $sformatf("unused landmark %0d", l));
        end
      end
    endtask

    task run_banks();
      load_case("banks");
      if (case_count == 0)
        return;
      pick_observations(128, case_count);
      load_cameras();
      load_tables_for_picks();
      set_run(1);

      for (int i = 0; i < case_count; i++)
        queue_feed(i);
      fork
        feed(case_count);
        host_traffic(48);
      join
      wait_results(2000 + 40 * case_count, "banks");
      $display("banks: host accesses waited at most %0d fabric cycles", host_max_waits);

      // Words that the lanes read are unchanged
      for (int i = 0; i < 16; i++) begin
        int k = keyframe_of(case_obs[picks[random_below(picks.size())]]);
        int w = random_below(4);
        post_word_check(pose_address(k, w), pose_shadow[4 * k + w], $sformatf("keyframe %0d word %0d", k, w));
      end
      finish_posted();
      wait_core(100);
      check_obs_done("banks");
      check_fifo_empty("banks");
    endtask

    // ========================================================================
    // Run: backpressure
    // ========================================================================

    task run_backpressure();
      load_case("workload");
      if (case_count == 0)
        return;
      pick_observations(40, 320);
      load_cameras();
      load_tables_for_picks();
      set_run(1);

      monitor.ready_mode = READY_RANDOM;
      foreach (picks[i])
        queue_feed(picks[i]);
      feed(picks.size());
      wait_results(400 * picks.size(), "backpressure");
      monitor.ready_mode = READY_HIGH;
      wait_results(4000, "backpressure drain");
      $display("backpressure: longest stall %0d cycles", monitor.longest_low);
      if (monitor.longest_low < 200)
        fail("backpressure pattern had no stall of 200 cycles");
      wait_core(100);
      check_obs_done("backpressure");
      check_fifo_empty("backpressure");
    endtask

    // ========================================================================
    // Run: lane_offset
    // ========================================================================

    localparam int OFFSET_STEPS   = 24;
    localparam int OFFSET_ENTRIES = 16;

    // Observations on one pose bank. Each keyframe differs from the one
    // before, so a fetch that takes a neighbouring entry's address shows in
    // the result.
    function void pick_one_bank(int parity, int count);
      int last = -1;
      picks.delete();
      for (int i = 0; i < case_count && picks.size() < count; i++)
        if (keyframe_of(case_obs[i]) % 2 == parity && keyframe_of(case_obs[i]) != last) begin
          picks.push_back(i);
          last = keyframe_of(case_obs[i]);
        end
    endfunction

    task open_link(input int beats, input string what);
      longint start = core_cycle;
      monitor.open_beats = beats;
      monitor.ready_mode = READY_COUNT;
      while (monitor.open_beats > 0) begin
        @(posedge clk_core);
        if (core_cycle - start > 2000) begin
          fail({what, ": result beats never came"});
          return;
        end
      end
    endtask

    // Both lanes are stalled against a full output queue and then released
    // one result at a time, offset cycles apart. At some offsets one lane
    // fetches a few cycles ahead of the other on the same pose bank.
    task run_lane_offset();
      int next = 0;

      load_case("workload");
      if (case_count == 0)
        return;
      pick_one_bank(0, OFFSET_STEPS * OFFSET_ENTRIES);
      if (picks.size() < OFFSET_STEPS * OFFSET_ENTRIES)
        fail($sformatf("lane_offset: %0d observations on bank u_pose0", picks.size()));
      load_cameras();
      load_tables_for_picks();
      set_run(1);

      for (int offset = 0; offset < OFFSET_STEPS; offset++) begin
        monitor.ready_mode = READY_LOW;
        feed_picks(next, OFFSET_ENTRIES);
        next += OFFSET_ENTRIES;

        // Both lanes stall once four results fill the queue
        wait_core(400);

        open_link(2, $sformatf("offset %0d, first opening", offset));
        wait_core(offset);
        open_link(2, $sformatf("offset %0d, second opening", offset));
        monitor.ready_mode = READY_HIGH;
        wait_results(2000, $sformatf("offset %0d", offset));
      end
      wait_core(100);
      check_obs_done("lane_offset");
      check_fifo_empty("lane_offset");
    endtask

    // ========================================================================
    // Run: ahb
    // ========================================================================

    // Entry written beat by beat, with the expected outcome of each beat
    task entry_beats(input int index, input int low_expect, input int high_expect, input string what,
                               output int low_tag, output int high_tag);
      logic [63:0] entry = case_obs[index];
      low_tag  = master.post(ADDR_FIFO, 1'b1, entry[31:0]);
      high_tag = master.post(ADDR_FIFO | 14'h4, 1'b1, entry[63:32]);
      master.wait_tag(high_tag);
      check_response(low_tag, low_expect, SIDE_FABRIC, {what, " low beat"});
      check_response(high_tag, high_expect, SIDE_FABRIC, {what, " high beat"});
    endtask

    task fill_fifo(input int entries, input int first);
      int left = entries;
      while (left > 0) begin
        int take = (left < 4) ? left : 4;
        for (int j = 0; j < take; j++)
          queue_feed(picks[(first + entries - left + j) % picks.size()]);
        feed(take);
        left -= take;
      end
    endtask

    // FIFO filled to fill entries with run clear, then run set and one burst
    // written at once, so that its later entries meet a full FIFO while the
    // lanes start to drain it.
    int refused_then_taken = 0;

    task overflow_in_burst(input int fill, input int first, input int bursts);
      logic [31:0] status;
      bit          ok;
      int          indices [4];
      int          refused = 0;
      string       pattern = "";
      bit          seen_refusal = 0;

      set_run(0);
      fill_fifo(fill, first);
      read_fifo_stat(status, ok);
      if (status[6:0] != 7'((256 - fill) / 4))
        fail($sformatf("FIFO_STAT free %0d with %0d entries written, expected %0d", status[6:0], fill, (256 - fill) / 4));

      // Bursts follow each other at once, ignoring FIFO_STAT
      set_run(1);
      for (int b = 0; b < bursts; b++) begin
        for (int j = 0; j < 4; j++)
          indices[j] = picks[(first + fill + 4 * b + j) % picks.size()];
        post_burst(indices, 4);
        for (int j = 0; j < 4; j++) begin
          master.wait_tag(burst_high[j]);
          void'(register_entry(indices[j], burst_low[j], burst_high[j], POLICY_NORMAL, REFUSE_FULL));
          if (master.status(burst_low[j]) == ERROR) begin
            refused++;
            seen_refusal = 1;
            pattern = {pattern, " refused"};
          end else begin
            refused_then_taken += int'(seen_refusal);
            pattern = {pattern, " taken"};
          end
        end
      end
      $display("ahb: %0d bursts on %0d entries:%s", bursts, fill, pattern);
      if (refused == 0 && fill == 256)
        fail("burst into a full FIFO was accepted");

      read_fifo_stat(status, ok);
      if (ok && status[8] != (refused > 0))
        fail($sformatf("overflow bit %0d after %0d refused entries", status[8], refused));
      write_register(ADDR_FIFO_STAT, 32'h0000_0000, EXPECT_OKAY, SIDE_FABRIC, "FIFO_STAT write of 0");
      read_fifo_stat(status, ok);
      if (ok && status[8] != (refused > 0))
        fail("overflow bit changed by a write of 0");
      write_register(ADDR_FIFO_STAT, 32'h0000_0100, EXPECT_OKAY, SIDE_FABRIC, "FIFO_STAT write of 1 to bit 8");
      read_fifo_stat(status, ok);
      if (ok && status[8])
        fail("overflow bit not cleared by a write of 1");
      wait_results(60 * 260, "drain of the full FIFO");
    endtask

    task run_ahb();
      int          low_tag;
      int          high_tag;
      int          landmark;
      int          keyframe;
      logic [63:0] word;
      logic [63:0] other_word;
      logic [13:0] unmapped [15] = '{14'h010, 14'h014, 14'h018, 14'h01C, 14'h020, 14'h0FC, 14'h118, 14'h11C,
                                     14'h138, 14'h17C, 14'h180, 14'h184, 14'h200, 14'h800, 14'hFFC};

      load_case("workload");
      if (case_count == 0)
        return;
      pick_observations(8, 200);

      // Registers after reset
      check_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, SIDE_FABRIC, "ID");
      check_read(ADDR_FIFO_STAT, 32'h0000_0040, 32'hFFFF_FFFF, SIDE_FABRIC, "FIFO_STAT after reset");
      check_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, SIDE_COMPUTE, "CTRL after reset");
      check_read(ADDR_OBS_DONE, 32'h0, 32'hFFFF_FFFF, SIDE_COMPUTE, "OBS_DONE after reset");

      // Register read-back
      write_register(ADDR_CTRL, 32'hFFFF_FFFF, EXPECT_OKAY, SIDE_COMPUTE, "CTRL write of ones");
      check_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, SIDE_COMPUTE, "CTRL after a write of ones");
      write_register(ADDR_CTRL, 32'hFFFF_FFFE, EXPECT_OKAY, SIDE_COMPUTE, "CTRL write with run clear");
      check_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, SIDE_COMPUTE, "CTRL after clearing run");
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 6; r++) begin
          logic [31:0] pattern = 32'hA5C3_5A3C ^ 32'(c << 8 | r << 4 | c << 20);
          void'(post_checked(camera_address(c, r), 1'b1, 32'hFFFF_FFFF, 32'h0, EXPECT_OKAY, SIDE_COMPUTE, "camera write of ones"));
          void'(post_checked(camera_address(c, r), 1'b0, CAMERA_MASK[r], 32'hFFFF_FFFF, EXPECT_OKAY, SIDE_COMPUTE,
                             $sformatf("camera %0d register %0d after ones", c, r)));
          void'(post_checked(camera_address(c, r), 1'b1, pattern, 32'h0, EXPECT_OKAY, SIDE_COMPUTE, "camera write"));
          void'(post_checked(camera_address(c, r), 1'b0, pattern & CAMERA_MASK[r], 32'hFFFF_FFFF, EXPECT_OKAY, SIDE_COMPUTE,
                             $sformatf("camera %0d register %0d after a pattern", c, r)));
        end
      finish_posted();
      load_cameras();
      check_cameras();
      load_tables_for_picks();

      // Unmapped registers, sizes other than a word, reads of the FIFO window
      foreach (unmapped[i]) begin
        expect_error(unmapped[i], 1'b0, 32'h0, 3'd2, $sformatf("read of unmapped offset 0x%03h", unmapped[i]));
        expect_error(unmapped[i], 1'b1, 32'hFFFF_FFFF, 3'd2, $sformatf("write of unmapped offset 0x%03h", unmapped[i]));
      end
      expect_error(ADDR_ID, 1'b0, 32'h0, 3'd0, "byte read of ID");
      expect_error(14'h001, 1'b0, 32'h0, 3'd0, "byte read at offset 1");
      expect_error(ADDR_ID, 1'b0, 32'h0, 3'd1, "halfword read of ID");
      expect_error(ADDR_CTRL, 1'b1, 32'h1, 3'd0, "byte write of CTRL");
      expect_error(ADDR_CTRL, 1'b1, 32'h1, 3'd1, "halfword write of CTRL");
      expect_error(ADDR_CTRL, 1'b1, 32'h1, 3'd3, "doubleword write of CTRL");
      expect_error(camera_address(2, 1), 1'b1, 32'h0, 3'd1, "halfword write of a camera register");
      expect_error(ADDR_FIFO_STAT, 1'b1, 32'h100, 3'd0, "byte write of FIFO_STAT");
      check_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, SIDE_COMPUTE, "CTRL after refused writes");
      check_cameras();
      expect_error(ADDR_FIFO, 1'b0, 32'h0, 3'd2, "read of the FIFO window");
      expect_error(ADDR_FIFO | 14'h4, 1'b0, 32'h0, 3'd2, "read of a FIFO high beat");
      expect_error(14'h3FF8, 1'b0, 32'h0, 3'd2, "read at the top of the FIFO window");

      // Writes to read-only registers leave them unchanged
      write_register(ADDR_ID, 32'h0, EXPECT_EITHER, SIDE_ANY, "write of ID");
      check_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, SIDE_FABRIC, "ID after a write");
      write_register(ADDR_OBS_DONE, 32'h1234, EXPECT_EITHER, SIDE_ANY, "write of OBS_DONE");
      check_read(ADDR_OBS_DONE, 32'h0, 32'hFFFF_FFFF, SIDE_COMPUTE, "OBS_DONE after a write");

      // Table halves and the shared buffers
      landmark = unused_landmark(0);
      table_round_trip(landmark_address(landmark), $sformatf("landmark %0d", landmark));
      keyframe = unused_keyframe(1);
      for (int w = 0; w < 4; w++)
        table_round_trip(pose_address(keyframe, w), $sformatf("keyframe %0d word %0d", keyframe, w));
      word       = random_word();
      other_word = random_word();
      post_word(pose_address(keyframe, 2), other_word, "pose word before the shared buffer test");
      void'(post_checked(pose_address(keyframe, 2), 1'b1, word[31:0], 32'h0, EXPECT_OKAY, SIDE_FABRIC, "pose low half"));
      void'(post_checked(landmark_address(landmark) | 14'h4, 1'b1, word[63:32], 32'h0, EXPECT_OKAY, SIDE_COMPUTE,
                         "landmark high half after a pose low half"));
      post_word_check(landmark_address(landmark), word, "landmark written through the shared write buffer");
      post_word_check(pose_address(keyframe, 2), other_word, "pose word untouched by its low half alone");
      void'(post_checked(pose_address(keyframe, 2), 1'b0, other_word[31:0], 32'hFFFF_FFFF, EXPECT_OKAY, SIDE_COMPUTE,
                         "pose low half read"));
      void'(post_checked(landmark_address(landmark) | 14'h4, 1'b0, other_word[63:32], 32'hFFFF_FFFF, EXPECT_OKAY,
                         SIDE_FABRIC, "landmark high half from the shared read buffer"));
      finish_posted();
      post_word(landmark_address(landmark), word, "landmark");
      void'(post_checked(landmark_address(landmark), 1'b1, ~word[31:0], 32'h0, EXPECT_OKAY, SIDE_FABRIC, "low half"));
      finish_posted();
      expect_error(landmark_address(landmark), 1'b1, 32'h0, 3'd0, "byte write of a table low half");
      void'(post_checked(landmark_address(landmark) | 14'h4, 1'b1, word[63:32], 32'h0, EXPECT_OKAY, SIDE_COMPUTE, "high half"));
      post_word_check(landmark_address(landmark), {word[63:32], ~word[31:0]}, "landmark after a refused byte write");
      finish_posted();

      // FIFO beats one at a time
      set_run(1);
      entry_beats(picks[0], EXPECT_OKAY, EXPECT_OKAY, "first entry", low_tag, high_tag);
      void'(register_entry(picks[0], low_tag, high_tag, POLICY_NORMAL, REFUSE_NONE));
      low_tag = master.post(ADDR_FIFO | 14'h4, 1'b1, case_obs[picks[1]][63:32]);
      master.wait_tag(low_tag);
      check_response(low_tag, EXPECT_ERROR, SIDE_ANY, "high beat after a complete entry");
      low_tag = master.post(ADDR_FIFO | 14'h4, 1'b1, case_obs[picks[1]][63:32]);
      master.wait_tag(low_tag);
      check_response(low_tag, EXPECT_ERROR, SIDE_ANY, "second high beat without a low beat");

      // A second low beat rewrites the held half, a refused low beat does not
      begin
        int first_low  = master.post(ADDR_FIFO, 1'b1, ~case_obs[picks[2]][31:0]);
        int second_low = master.post(ADDR_FIFO, 1'b1, case_obs[picks[2]][31:0]);
        int sized_low  = master.post(ADDR_FIFO, 1'b1, 32'h0BAD_0BAD, 3'd1);
        high_tag = master.post(ADDR_FIFO | 14'h4, 1'b1, case_obs[picks[2]][63:32]);
        master.wait_tag(high_tag);
        check_response(first_low, EXPECT_OKAY, SIDE_FABRIC, "first of two low beats");
        check_response(sized_low, EXPECT_ERROR, SIDE_ANY, "halfword low beat");
        void'(register_entry(picks[2], second_low, high_tag, POLICY_NORMAL, REFUSE_NONE));
      end
      expect_error(ADDR_FIFO | 14'h4, 1'b1, 32'h0, 3'd0, "byte high beat");
      wait_results(2000, "single entries");

      // Free space with run clear
      set_run(0);
      fill_fifo(10, 3);
      check_read(ADDR_FIFO_STAT, 32'd61, 32'hFFFF_FFFF, SIDE_FABRIC, "FIFO_STAT with 10 entries");
      fill_fifo(2, 13);
      check_read(ADDR_FIFO_STAT, 32'd61, 32'hFFFF_FFFF, SIDE_FABRIC, "FIFO_STAT with 12 entries");
      fill_fifo(1, 15);
      check_read(ADDR_FIFO_STAT, 32'd60, 32'hFFFF_FFFF, SIDE_FABRIC, "FIFO_STAT with 13 entries");
      wait_core(200);
      if (scoreboard.outstanding != 13)
        fail("results left while CTRL.run was clear");
      set_run(1);
      wait_results(2000, "entries held by run");

      // IDLE and BUSY transfers
      begin
        int indices [4];
        for (int j = 0; j < 4; j++)
          indices[j] = picks[20 + j];
        void'(master.post(ADDR_FIFO, 1'b1, 32'hDEAD_0000, 3'd2, 2'b00, 3));
        void'(master.post(ADDR_FIFO | 14'h4, 1'b1, 32'hDEAD_0000, 3'd2, 2'b00, 1));
        void'(master.post(ADDR_CTRL, 1'b1, 32'h0, 3'd2, 2'b00, 2));
        post_burst(indices, 4, 3);
        for (int j = 0; j < 4; j++) begin
          master.wait_tag(burst_high[j]);
          void'(register_entry(indices[j], burst_low[j], burst_high[j], POLICY_NORMAL, REFUSE_NONE));
        end
        check_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, SIDE_COMPUTE, "CTRL after an IDLE write phase");
      end

      // HREADY low from another slave
      for (int i = 0; i < 6; i++) begin
        int          index = picks[30 + i];
        logic [63:0] entry = case_obs[index];
        landmark = unused_landmark(i % 2);
        word     = random_word();
        void'(master.post(14'h0000, 1'b1, 32'h0, 3'd2, NONSEQ, 0, 0, 1, 1 + i));
        low_tag  = master.post(ADDR_FIFO, 1'b1, entry[31:0]);
        void'(master.post(14'h0000, 1'b0, 32'h0, 3'd2, NONSEQ, 0, 0, 1, 3));
        high_tag = master.post(ADDR_FIFO | 14'h4, 1'b1, entry[63:32]);
        void'(master.post(14'h0040, 1'b0, 32'h0, 3'd2, NONSEQ, 0, 0, 1, 2));
        void'(post_checked(landmark_address(landmark), 1'b1, word[31:0], 32'h0, EXPECT_OKAY, SIDE_FABRIC, "low half"));
        void'(master.post(14'h0040, 1'b0, 32'h0, 3'd2, NONSEQ, 0, 0, 1, 4));
        void'(post_checked(landmark_address(landmark) | 14'h4, 1'b1, word[63:32], 32'h0, EXPECT_OKAY,
                           SIDE_COMPUTE, "high half"));
        void'(master.post(14'h0040, 1'b1, 32'h0, 3'd2, NONSEQ, 0, 0, 1, 5));
        void'(post_checked(ADDR_CTRL, 1'b0, 32'h1, 32'hFFFF_FFFF, EXPECT_OKAY, SIDE_COMPUTE, "CTRL between other transfers"));
        master.wait_tag(high_tag);
        check_response(low_tag, EXPECT_OKAY, SIDE_FABRIC, "low beat after another slave");
        check_response(high_tag, EXPECT_OKAY, SIDE_FABRIC, "high beat after another slave");
        void'(register_entry(index, low_tag, high_tag, POLICY_NORMAL, REFUSE_NONE));
        finish_posted();
        post_word_check(landmark_address(landmark), word, "landmark written between other transfers");
        finish_posted();
      end
      wait_results(2000, "entries between other transfers");

      // Overflow inside a burst
      overflow_in_burst(256, 40, 1);
      overflow_in_burst(255, 100, 2);
      if (refused_then_taken == 0)
        fail("no entry was taken after a refused one while the lanes drained the FIFO");

      wait_results(4000, "ahb");
      wait_core(100);
      check_obs_done("ahb");
      check_fifo_empty("ahb");
    endtask

    // ========================================================================
    // Reset runs
    // ========================================================================

    localparam int TARGET_BURST     = 0;
    localparam int TARGET_HANDSHAKE = 1;

    int          target_low  [4];
    int          target_high [4];
    int          target_index [4];
    int          target_tag;
    int          target_landmark;
    logic [63:0] target_old;
    logic [63:0] target_new;
    logic [31:0] target_value;
    bit          target_is_write;
    int          pick_cursor = 0;

    function int next_pick();
      int index = picks[pick_cursor % picks.size()];
      pick_cursor++;
      return index;
    endfunction

    function string status_text(int tag);
      case (master.status(tag))
        OKAY:    return "OKAY";
        ERROR:   return "ERROR";
        default: return "cut";
      endcase
    endfunction

    function string target_text(int kind);
      if (kind == TARGET_BURST)
        return "in a burst";
      return "in a handshake";
    endfunction

    // Starts the transfer that the reset will meet and returns its first tag
    function int start_target(int kind, int variant);
      if (kind == TARGET_BURST) begin
        for (int j = 0; j < 4; j++)
          target_index[j] = next_pick();
        post_burst(target_index, 4);
        target_low  = burst_low;
        target_high = burst_high;
        return burst_low[0];
      end
      target_is_write = (variant % 2 == 0);
      if (target_is_write) begin
        target_landmark = spare_landmarks[random_below(spare_landmarks.size())];
        target_old      = landmark_shadow[target_landmark];
        target_new      = random_word();
        void'(master.post(landmark_address(target_landmark), 1'b1, target_new[31:0]));
        target_tag = master.post(landmark_address(target_landmark) | 14'h4, 1'b1, target_new[63:32]);
      end else if (variant % 4 == 1) begin
        target_tag   = master.post(ADDR_CTRL, 1'b0, 32'h0);
        target_value = 32'h1;
      end else begin
        target_tag   = master.post(camera_address(variant % 4, variant % 6), 1'b0, 32'h0);
        target_value = camera_shadow[6 * (variant % 4) + variant % 6];
      end
      return target_tag;
    endfunction

    // Landmark of a write that met a reset holds the old or the new word
    task check_target_word(input bit must_be_new, input string what);
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] word;
      read_register(landmark_address(target_landmark), SIDE_COMPUTE, {what, ": landmark low half"}, low);
      read_register(landmark_address(target_landmark) | 14'h4, SIDE_FABRIC, {what, ": landmark high half"}, high);
      word = {high, low};
      if (must_be_new && word != target_new)
        fail($sformatf("%s: landmark %0d holds %016h after an accepted write of %016h", what, target_landmark, word, target_new));
      else if (word != target_old && word != target_new)
        fail($sformatf("%s: landmark %0d holds %016h, neither old %016h nor new %016h", what, target_landmark,
                       word, target_old, target_new));
      landmark_shadow[target_landmark] = word;
    endtask

    // High beat of an entry whose low beat was taken before a reset. The
    // reset cleared the held flag, so the beat has no effect.
    task lone_high_beat(input int index, input int low_tag, input int high_tag, input bit run,
                        input string what);
      master.wait_tag(high_tag);
      $display("%s: %s/%s", what, status_text(low_tag), status_text(high_tag));
      check_response(high_tag, EXPECT_ERROR, SIDE_ANY, {what, ": high beat after the release"});
      void'(register_entry(index, low_tag, high_tag, POLICY_FORBIDDEN, REFUSE_RESET));
      wait_compute_ready(what);
      check_fifo_empty({what, ": after the high beat"});
      check_read(ADDR_CTRL, {31'h0, run}, 32'hFFFF_FFFF, SIDE_COMPUTE, {what, ": CTRL after the release"});
      if (!run)
        set_run(1);
      wait_core(150);

      // Next complete entry
      queue_feed(next_pick());
      feed(1);
      wait_results(1000, what);
      check_fifo_empty(what);
      check_obs_done(what);
    endtask

    // Entries written before a reset whose results have not left
    int uncertain [$];

    function void mark_uncertain(real limit);
      uncertain.delete();
      foreach (fed_id[i])
        if (fed_id[i] >= 0 && scoreboard.seen[fed_id[i]] < scoreboard.max_count[fed_id[i]]) begin
          scoreboard.set_range(fed_id[i], 0, scoreboard.max_count[fed_id[i]]);
          scoreboard.set_deadline(fed_id[i], limit);
          uncertain.push_back(fed_id[i]);
        end
    endfunction

    // Results of entries read before the reset leave in FIFO order of reading
    function void check_prefix(string what);
      bit gap = 0;
      int left_count = 0;
      foreach (uncertain[i]) begin
        int id = uncertain[i];
        if (scoreboard.seen[id] > 0) begin
          left_count++;
          if (gap)
            fail($sformatf("%s: observation %0d left although an earlier entry was discarded", what, scoreboard.source[id]));
        end else
          gap = 1;
        scoreboard.set_range(id, scoreboard.seen[id], scoreboard.seen[id]);
      end
      $display("%s: %0d of %0d entries in flight left", what, left_count, uncertain.size());
    endfunction

    function void forget_fed();
      fed_id.delete();
      fed_source.delete();
      fed_time.delete();
      fed_cycle.delete();
      fed_accepted.delete();
    endfunction

    // Landmarks that no observation reads, written once so that a write
    // cut by a reset can be compared with a known old word
    int spare_landmarks [$];

    task write_spare_landmarks();
      spare_landmarks.delete();
      for (int i = 0; i < 16; i++) begin
        int          l    = unused_landmark(i % 2);
        logic [63:0] word = random_word();
        post_word(landmark_address(l), word, $sformatf("spare landmark %0d", l));
        landmark_shadow[l] = word;
        landmark_used[l]   = 1;
        spare_landmarks.push_back(l);
      end
      finish_posted();
    endtask

    task reset_setup(input int keyframe_limit);
      load_case("workload");
      if (case_count == 0)
        return;
      pick_observations(keyframe_limit, 400);
      load_cameras();
      load_tables_for_picks();
      write_spare_landmarks();
      set_run(1);
    endtask

    // ------------------------------------------------------------------------
    // Fabric reset
    // ------------------------------------------------------------------------

    // Transfers in the first cycle after the release, by variant. The clear
    // that the reset asks for is still in progress, so ID and FIFO_STAT
    // answer OKAY and every other transfer ERROR. The caller checks posted
    // transfers, the entries are registered here.
    int release_tags [$];
    int release_index;

    function void after_fabric_release(int variant, string what);
      logic [63:0] entry;
      int          landmark;

      release_index = next_pick();
      entry         = case_obs[release_index];
      release_tags.delete();
      case (variant % 4)
        0: begin
          landmark = unused_landmark(variant % 2);
          post_refused_word(landmark_address(landmark), random_word(), {what, ": first write after release"});
        end
        1: begin
          void'(post_checked(ADDR_ID, 1'b0, ID_VALUE, 32'hFFFF_FFFF, EXPECT_OKAY, SIDE_FABRIC, {what, ": first read"}));
          release_tags.push_back(master.post(ADDR_FIFO, 1'b1, entry[31:0]));
          release_tags.push_back(master.post(ADDR_FIFO | 14'h4, 1'b1, entry[63:32]));
        end
        2: begin
          void'(post_checked(ADDR_FIFO | 14'h4, 1'b1, entry[63:32], 32'h0, EXPECT_ERROR, SIDE_ANY,
                             {what, ": high beat first after release"}));
          release_tags.push_back(master.post(ADDR_FIFO, 1'b1, entry[31:0]));
          release_tags.push_back(master.post(ADDR_FIFO | 14'h4, 1'b1, entry[63:32]));
        end
        default: begin
          void'(post_checked(ADDR_CTRL, 1'b0, 32'h0, 32'h0, EXPECT_ERROR, SIDE_ANY, {what, ": first read of CTRL"}));
          landmark = unused_landmark(1);
          post_refused_word(landmark_address(landmark), random_word(), {what, ": write after release"});
        end
      endcase
    endfunction

    // Table word refused in the clear
    function void post_refused_word(logic [13:0] address, logic [63:0] word, string what);
      void'(post_checked(address, 1'b1, word[31:0], 32'h0, EXPECT_EITHER, SIDE_ANY, {what, " low half"}));
      void'(post_checked(address | 14'h4, 1'b1, word[63:32], 32'h0, EXPECT_ERROR, SIDE_ANY, {what, " high half"}));
      void'(post_checked(address, 1'b0, 32'h0, 32'h0, EXPECT_ERROR, SIDE_ANY, {what, " low half read"}));
      void'(post_checked(address | 14'h4, 1'b0, 32'h0, 32'h0, EXPECT_EITHER, SIDE_ANY, {what, " high half read"}));
    endfunction

    task register_release_entry(input string what);
      if (release_tags.size() == 2) begin
        master.wait_tag(release_tags[1]);
        check_response(release_tags[0], EXPECT_ERROR, SIDE_ANY, {what, ": FIFO low beat after release"});
        check_response(release_tags[1], EXPECT_ERROR, SIDE_ANY, {what, ": FIFO high beat after release"});
        void'(register_entry(release_index, release_tags[0], release_tags[1], POLICY_FORBIDDEN, REFUSE_RESET));
      end
    endtask

    // First-cycle transfers after the clear
    function void after_fabric_ready(int variant, string what);
      int          landmark;
      logic [63:0] word;

      case (variant % 4)
        0: begin
          landmark = unused_landmark(variant % 2);
          word     = random_word();
          post_word(landmark_address(landmark), word, {what, ": first write after the clear"});
          post_word_check(landmark_address(landmark), word, {what, ": read after the first write"});
          landmark_shadow[landmark] = word;
        end
        1, 2: begin
          void'(post_checked(ADDR_ID, 1'b0, ID_VALUE, 32'hFFFF_FFFF, EXPECT_OKAY, SIDE_FABRIC, {what, ": ID after the clear"}));
          queue_feed(next_pick());
        end
        default: begin
          void'(post_checked(ADDR_CTRL, 1'b0, 32'h1, 32'hFFFF_FFFF, EXPECT_OKAY, SIDE_COMPUTE, {what, ": first read of CTRL"}));
          landmark = unused_landmark(1);
          word     = random_word();
          post_word(landmark_address(landmark), word, {what, ": write after the clear"});
          post_word_check(landmark_address(landmark), word, {what, ": read after the clear"});
          landmark_shadow[landmark] = word;
        end
      endcase
    endfunction

    task wait_fabric_edge(input longint target_edge);
      while (fabric_cycle < target_edge)
        @(posedge clk_fabric);
    endtask

    task fabric_reset_iteration(input int kind, input int offset, input int variant);
      string  what = $sformatf("fabric reset %s offset %0d", target_text(kind), offset);
      int     first_tag;
      real    asserted;
      longint reset_edge;
      int     poison = -1;
      int     poison_low;
      int     poison_high;

      forget_fed();
      feed_picks(pick_cursor, 8);
      pick_cursor += 8;
      first_tag = start_target(kind, variant);
      master.wait_started(first_tag);
      @(posedge clk_fabric);
      wait_fabric(offset);

      // Asserted after an edge and released after the fifth edge from there
      #1.0;
      rst_fabric_n = 1'b0;
      asserted     = $realtime;
      reset_edge   = fabric_cycle;

      // Writes while in reset have no effect
      wait_fabric_edge(reset_edge + 1);
      #5.0;
      if (variant % 3 == 1) begin
        poison = next_pick();
        master.drive_in_reset = 1;
        poison_low  = master.post(ADDR_FIFO, 1'b1, case_obs[poison][31:0]);
        poison_high = master.post(ADDR_FIFO | 14'h4, 1'b1, case_obs[poison][63:32]);
      end
      wait_fabric_edge(reset_edge + 5);
      #1.0;
      rst_fabric_n = 1'b1;
      master.drive_in_reset = 0;

      // Transfers of the first cycle are posted before any time passes
      after_fabric_release(variant, what);

      if (poison >= 0) begin
        if (!master.done(poison_high) || master.status(poison_low) != OKAY || master.status(poison_high) != OKAY)
          fail({what, ": FIFO beats during the reset not answered OKAY at once"});
        void'(scoreboard.add(case_expect[poison], 0, 0, poison, case_label));
      end
      if (kind == TARGET_BURST)
        for (int j = 0; j < 4; j++)
          void'(register_entry(target_index[j], target_low[j], target_high[j], POLICY_NORMAL, REFUSE_RESET));
      mark_uncertain(asserted + 300.0 * core_period);
      finish_posted();
      register_release_entry(what);
      wait_compute_ready(what);
      if (kind == TARGET_HANDSHAKE && target_is_write)
        check_target_word(0, what);
      after_fabric_ready(variant, what);
      finish_posted();
      feed(feed_list.size());

      wait_core(320);
      check_prefix(what);
      wait_results(1000, what);
      check_fifo_empty(what);
      check_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, SIDE_COMPUTE, {what, ": CTRL.run kept"});
      check_obs_done(what);
    endtask

    // A full FIFO with run clear is emptied and its overflow bit cleared
    task fabric_reset_full_fifo();
      logic [31:0] status;
      bit          ok;
      int          low_tag;
      int          high_tag;
      int          first_id;

      set_run(0);
      first_id = scoreboard.entries;
      fill_fifo(256, 0);
      entry_beats(picks[0], EXPECT_ERROR, EXPECT_ERROR, "entry into a full FIFO", low_tag, high_tag);
      read_fifo_stat(status, ok);
      if (ok && status != 32'h0000_0100)
        fail($sformatf("FIFO_STAT 0x%08h with a full FIFO after an overflow", status));
      @(posedge clk_fabric);
      #1.0;
      rst_fabric_n = 1'b0;
      for (int id = first_id; id < scoreboard.entries; id++)
        scoreboard.set_range(id, 0, 0);
      wait_fabric(4);
      @(posedge clk_fabric);
      #1.0;
      rst_fabric_n = 1'b1;
      overflow_expected = 0;
      wait_compute_ready("fabric reset of a full FIFO");
      check_fifo_empty("fabric reset of a full FIFO");
      check_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, SIDE_COMPUTE, "CTRL.run kept clear");
      set_run(1);
      wait_core(300);
      check_obs_done("fabric reset of a full FIFO");
    endtask

    // Low beat taken, then a fabric reset with the bus idle
    task fabric_reset_after_low_beat();
      string what  = "fabric reset after a low beat";
      int    index = next_pick();
      int    low_tag;
      int    high_tag;
      real   released;

      low_tag = master.post(ADDR_FIFO, 1'b1, case_obs[index][31:0]);
      master.wait_tag(low_tag);
      check_response(low_tag, EXPECT_OKAY, SIDE_FABRIC, {what, ": low beat"});
      @(posedge clk_fabric);
      #1.0;
      rst_fabric_n = 1'b0;
      wait_fabric(5);
      #1.0;
      rst_fabric_n = 1'b1;
      released     = $realtime;

      // Posted before any time passes, so it is the first transfer taken
      high_tag = master.post(ADDR_FIFO | 14'h4, 1'b1, case_obs[index][63:32]);
      master.wait_started(high_tag);
      if (master.request_time[high_tag % master.SLOTS] > released + FABRIC_PERIOD + master.skew)
        fail({what, ": high beat not in the first cycle after the release"});
      lone_high_beat(index, low_tag, high_tag, 1, what);
    endtask

    task run_reset_fabric();
      reset_setup(16);
      if (case_count == 0)
        return;
      fabric_reset_full_fifo();
      fabric_reset_after_low_beat();
      for (int offset = 0; offset <= 9; offset++)
        fabric_reset_iteration(TARGET_BURST, offset, offset);
      for (int offset = 0; offset <= 11; offset++)
        fabric_reset_iteration(TARGET_HANDSHAKE, offset, offset);
      check_cameras();
    endtask

    // ------------------------------------------------------------------------
    // Compute reset
    // ------------------------------------------------------------------------

    // Polls FIFO_STAT after the release and accesses the compute side at once
    task after_core_release(input real released, input int variant, input string what);
      logic [31:0] status;
      real         limit = released + clear_bound();

      for (int polls = 0; polls < 40; polls++) begin
        int poll = master.post(ADDR_FIFO_STAT, 1'b0, 32'h0);
        master.wait_tag(poll);
        status = master.data(poll);
        if (status[16] && master.request_time[poll % master.SLOTS] > limit) begin
          fail($sformatf("%s: FIFO_STAT bit 16 still set %0.1f ns after the release", what,
                         master.request_time[poll % master.SLOTS] - released));
          break;
        end
        if (!status[16])
          break;
      end
      if (status[16])
        fail({what, ": FIFO_STAT bit 16 stays set"});

      case (variant % 4)
        0: void'(post_checked(ADDR_CTRL, 1'b0, 32'h0, 32'hFFFF_FFFF, EXPECT_OKAY, SIDE_COMPUTE,
                              {what, ": CTRL right after bit 16"}));
        1: void'(post_checked(ADDR_OBS_DONE, 1'b0, 32'h0, 32'hFFFF_FFFF, EXPECT_OKAY, SIDE_COMPUTE,
                              {what, ": OBS_DONE right after bit 16"}));
        2: void'(post_checked(camera_address(1, 0), 1'b0, camera_shadow[6], 32'hFFFF_FFFF, EXPECT_OKAY, SIDE_COMPUTE,
                              {what, ": camera read right after bit 16"}));
        default: void'(post_checked(ADDR_CTRL, 1'b1, 32'h0, 32'h0, EXPECT_OKAY, SIDE_COMPUTE,
                                    {what, ": CTRL write right after bit 16"}));
      endcase
      finish_posted();
    endtask

    function void core_reset_assert();
      rst_core_n = 1'b0;
      scoreboard.close_pending($realtime);
      obs_done_base = monitor.pairs;
    endfunction

    task core_reset_pulse(input real length, output real asserted, output real released);
      core_reset_assert();
      asserted = $realtime;
      #(length);
      rst_core_n = 1'b1;
      released   = $realtime;
    endtask

    task core_reset_iteration(input int kind, input int offset, input int variant);
      string what = $sformatf("compute reset %s offset %0d", target_text(kind), offset);
      int    first_tag;
      real   asserted;
      real   released;
      int    held;
      string outcome;

      forget_fed();
      feed_picks(pick_cursor, 8);
      pick_cursor += 8;
      first_tag = start_target(kind, variant);
      master.wait_started(first_tag);
      @(posedge clk_fabric);
      wait_fabric(offset);
      #(1.0 + 2.5 * (variant % 7));
      core_reset_pulse(RESET_NS, asserted, released);

      // Beats that start once the slave has seen the reset are refused. An
      // entry taken after the release stays in the FIFO.
      held    = 0;
      outcome = "";
      if (kind == TARGET_BURST) begin
        for (int j = 0; j < 4; j++) begin
          bit after;
          master.wait_tag(target_high[j]);
          outcome = {outcome, " ", status_text(target_low[j]), "/", status_text(target_high[j])};
          after = master.status(target_low[j]) == OKAY && master.status(target_high[j]) == OKAY &&
                  master.finish_time(target_high[j]) > released;
          void'(register_entry(target_index[j], target_low[j], target_high[j],
                               after ? POLICY_NORMAL : POLICY_FORBIDDEN, REFUSE_RESET));
          held += int'(after);
          for (int half = 0; half < 2; half++) begin
            int  tag   = (half == 1) ? target_high[j] : target_low[j];
            real start = master.request_time[tag % master.SLOTS];
            if (master.status(tag) == OKAY && start > asserted + 4.0 * FABRIC_PERIOD && start < released)
              fail($sformatf("%s: FIFO beat %0d accepted in the compute reset", what, 2 * j + half));
          end
        end
      end else begin
        master.wait_tag(target_tag);
        outcome = $sformatf(" %s %0.1f ns after the reset", status_text(target_tag), master.finish_time(target_tag) - asserted);
        if (master.finish_time(target_tag) > asserted + 8.0 * FABRIC_PERIOD)
          fail($sformatf("%s: waiting transfer ended %0.1f ns after the reset", what,
                         master.finish_time(target_tag) - asserted));
        if (master.status(target_tag) == OKAY && master.finish_time(target_tag) > asserted + 5.0 * FABRIC_PERIOD)
          fail($sformatf("%s: waiting transfer answered OKAY %0.1f ns into the compute reset", what,
                         master.finish_time(target_tag) - asserted));
        if (master.status(target_tag) == OKAY && !target_is_write && master.data(target_tag) != target_value)
          fail($sformatf("%s: read answered OKAY with 0x%08h, expected 0x%08h", what,
                         master.data(target_tag), target_value));
      end

      $display("%s:%s", what, outcome);
      after_core_release(released, variant, what);

      if (kind == TARGET_HANDSHAKE && target_is_write)
        check_target_word(master.status(target_tag) == OKAY, what);
      check_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, SIDE_COMPUTE, {what, ": CTRL.run cleared"});
      check_read(ADDR_OBS_DONE, 32'h0, 32'hFFFF_FFFF, SIDE_COMPUTE, {what, ": OBS_DONE cleared"});
      check_fifo_stat(held, what);

      // Entries wait for run, then leave
      queue_feed(next_pick());
      queue_feed(next_pick());
      queue_feed(next_pick());
      feed(3);
      check_fifo_stat(held + 3, {what, ": entries held by run"});
      wait_core(150);
      if (scoreboard.outstanding != held + 3)
        fail({what, ": results left before CTRL.run was set"});
      set_run(1);
      wait_results(1000, what);
      check_obs_done(what);
    endtask

    // A long compute reset, with every kind of access while it lasts
    task core_reset_hold();
      string       what = "long compute reset";
      logic [31:0] status;
      bit          ok;
      int          landmark = unused_landmark(0);

      feed_picks(pick_cursor, 8);
      pick_cursor += 8;
      @(posedge clk_fabric);
      #7.0;
      core_reset_assert();
      wait_fabric(4);
      read_fifo_stat(status, ok);
      if (ok && !status[16])
        fail({what, ": FIFO_STAT bit 16 clear 4 cycles into the compute reset"});
      void'(post_checked(ADDR_ID, 1'b0, ID_VALUE, 32'hFFFF_FFFF, EXPECT_OKAY, SIDE_FABRIC, {what, ": ID"}));
      void'(post_checked(ADDR_CTRL, 1'b0, 32'h0, 32'h0, EXPECT_ERROR, SIDE_ANY, {what, ": CTRL read"}));
      void'(post_checked(ADDR_CTRL, 1'b1, 32'h1, 32'h0, EXPECT_ERROR, SIDE_ANY, {what, ": CTRL write"}));
      void'(post_checked(ADDR_OBS_DONE, 1'b0, 32'h0, 32'h0, EXPECT_ERROR, SIDE_ANY, {what, ": OBS_DONE read"}));
      void'(post_checked(camera_address(3, 5), 1'b1, 32'h0, 32'h0, EXPECT_ERROR, SIDE_ANY, {what, ": camera write"}));
      void'(post_checked(camera_address(0, 0), 1'b0, 32'h0, 32'h0, EXPECT_ERROR, SIDE_ANY, {what, ": camera read"}));
      void'(post_checked(landmark_address(landmark), 1'b1, 32'h0, 32'h0, EXPECT_EITHER, SIDE_ANY, {what, ": table low half write"}));
      void'(post_checked(landmark_address(landmark) | 14'h4, 1'b1, 32'h0, 32'h0, EXPECT_ERROR, SIDE_ANY,
                         {what, ": table high half write"}));
      void'(post_checked(pose_address(0, 0), 1'b0, 32'h0, 32'h0, EXPECT_ERROR, SIDE_ANY, {what, ": table low half read"}));
      void'(post_checked(ADDR_FIFO, 1'b1, case_obs[picks[0]][31:0], 32'h0, EXPECT_ERROR, SIDE_ANY, {what, ": FIFO low beat"}));
      void'(post_checked(ADDR_FIFO | 14'h4, 1'b1, case_obs[picks[0]][63:32], 32'h0, EXPECT_ERROR, SIDE_ANY,
                         {what, ": FIFO high beat"}));
      void'(post_checked(ADDR_FIFO_STAT, 1'b0, 32'h0001_0000, 32'h0001_0000, EXPECT_OKAY, SIDE_FABRIC, {what, ": FIFO_STAT"}));
      finish_posted();
      wait_fabric(2);
      rst_core_n = 1'b1;
      after_core_release($realtime, 3, what);
      check_read(camera_address(3, 5), camera_shadow[23], CAMERA_MASK[5], SIDE_COMPUTE, {what, ": camera register kept"});
      check_fifo_empty(what);
      set_run(1);
      feed_picks(pick_cursor, 8);
      pick_cursor += 8;
      wait_results(1000, what);
      check_obs_done(what);
    endtask

    // A full FIFO is emptied by the compute reset and its overflow bit kept
    task core_reset_full_fifo();
      int          low_tag;
      int          high_tag;
      real         asserted;
      real         released;

      set_run(0);
      fill_fifo(256, 0);
      entry_beats(picks[0], EXPECT_ERROR, EXPECT_ERROR, "entry into a full FIFO", low_tag, high_tag);
      overflow_expected = 1;
      check_fifo_stat(256, "full FIFO after an overflow");
      @(posedge clk_fabric);
      #3.0;
      core_reset_pulse(RESET_NS, asserted, released);
      wait_compute_ready("compute reset of a full FIFO");
      check_fifo_empty("compute reset of a full FIFO");
      set_run(1);
      wait_core(300);
      check_obs_done("compute reset of a full FIFO");
      write_register(ADDR_FIFO_STAT, 32'h0000_0100, EXPECT_OKAY, SIDE_FABRIC, "FIFO_STAT overflow clear");
      overflow_expected = 0;
      check_fifo_empty("overflow cleared");
    endtask

    // Low beat taken, then a compute reset with the bus idle
    task core_reset_after_low_beat();
      string what  = "compute reset after a low beat";
      int    index = next_pick();
      int    low_tag;
      int    high_tag;
      real   asserted;
      real   released;

      low_tag = master.post(ADDR_FIFO, 1'b1, case_obs[index][31:0]);
      master.wait_tag(low_tag);
      check_response(low_tag, EXPECT_OKAY, SIDE_FABRIC, {what, ": low beat"});
      @(posedge clk_fabric);
      #3.0;
      core_reset_pulse(RESET_NS, asserted, released);
      wait_compute_ready(what);
      high_tag = master.post(ADDR_FIFO | 14'h4, 1'b1, case_obs[index][63:32]);
      lone_high_beat(index, low_tag, high_tag, 0, what);
    endtask

    task run_reset_core();
      reset_setup(16);
      if (case_count == 0)
        return;
      core_reset_full_fifo();
      core_reset_after_low_beat();
      core_reset_hold();
      for (int offset = 0; offset <= 9; offset++)
        core_reset_iteration(TARGET_BURST, offset, offset);
      for (int offset = 0; offset <= 11; offset++)
        core_reset_iteration(TARGET_HANDSHAKE, offset, offset);
      check_cameras();
    endtask

    // ------------------------------------------------------------------------
    // Both resets
    // ------------------------------------------------------------------------

    // Pattern 0 has both edges together, the others overlap with own edges
    task both_resets(input int pattern);
      @(posedge clk_fabric);
      #1.0;
      case (pattern)
        0: begin
          core_reset_assert();
          rst_fabric_n = 1'b0;
          #(RESET_NS);
          rst_core_n   = 1'b1;
          rst_fabric_n = 1'b1;
        end
        1: begin
          core_reset_assert();
          #(2.0 * FABRIC_PERIOD);
          rst_fabric_n = 1'b0;
          #(RESET_NS - 2.0 * FABRIC_PERIOD + 3.3);
          rst_core_n = 1'b1;
          #(2.0 * FABRIC_PERIOD - 3.3);
          rst_fabric_n = 1'b1;
        end
        2: begin
          rst_fabric_n = 1'b0;
          #(1.0 * FABRIC_PERIOD + 7.1);
          core_reset_assert();
          #(RESET_NS - 1.0 * FABRIC_PERIOD - 7.1);
          rst_fabric_n = 1'b1;
          #(1.0 * FABRIC_PERIOD + 7.1);
          rst_core_n = 1'b1;
        end
        3: begin
          rst_fabric_n = 1'b0;
          #(2.0 * FABRIC_PERIOD + 4.4);
          core_reset_assert();
          #(RESET_NS);
          rst_core_n = 1'b1;
          #(2.0 * FABRIC_PERIOD - 4.4);
          rst_fabric_n = 1'b1;
        end
        default: begin
          core_reset_assert();
          #(2.0 * FABRIC_PERIOD);
          rst_fabric_n = 1'b0;
          #(RESET_NS);
          rst_fabric_n = 1'b1;
          #(2.0 * FABRIC_PERIOD + 6.2);
          rst_core_n = 1'b1;
        end
      endcase
    endtask

    task both_reset_iteration(input int pattern);
      string what = $sformatf("both resets, pattern %0d", pattern);
      int    traffic = random_below(12);
      bit    write_target = 0;

      forget_fed();
      monitor.ready_mode = random_below(2);
      if (traffic > 0) begin
        feed_picks(pick_cursor, traffic);
        pick_cursor += traffic;
      end
      if (random_below(2) == 0) begin
        void'(start_target(TARGET_HANDSHAKE, random_below(8)));
        write_target = target_is_write;
      end
      wait_fabric(random_below(12));

      both_resets(pattern);
      monitor.ready_mode = READY_HIGH;
      overflow_expected = 0;

      wait_compute_ready(what);
      check_fifo_empty(what);
      check_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, SIDE_COMPUTE, {what, ": CTRL.run cleared"});
      check_read(ADDR_OBS_DONE, 32'h0, 32'hFFFF_FFFF, SIDE_COMPUTE, {what, ": OBS_DONE cleared"});
      check_cameras();
      if (write_target)
        check_target_word(0, what);

      set_run(1);
      feed_picks(pick_cursor, 16);
      pick_cursor += 16;
      wait_results(2000, what);
      check_obs_done(what);
    endtask

    task run_reset_both();
      reset_setup(16);
      if (case_count == 0)
        return;
      pick_cursor = random_below(picks.size());
      for (int i = 0; i < 10; i++)
        both_reset_iteration((i < 2) ? 0 : random_below(5));
    endtask

    // ========================================================================
    // Run: reset_clocks
    // ========================================================================

    localparam real EDGE_MARGIN          = 1.0;
    localparam real SLOW_CORE_PERIOD [2] = '{40.0, 160.0};
    localparam real SLOW_FABRIC_PERIOD   = 200.0;
    localparam int  DRAIN_CYCLES         = 120;

    localparam int DOMAIN_FABRIC = 0;
    localparam int DOMAIN_CORE   = 1;

    localparam int ACCESS_FIFO        = 0;
    localparam int ACCESS_CONTROL     = 1;
    localparam int ACCESS_TABLE_READ  = 2;
    localparam int ACCESS_ID          = 3;
    localparam int ACCESS_STATUS      = 4;
    localparam int ACCESS_CAMERA      = 5;
    localparam int ACCESS_TABLE_WRITE = 6;
    localparam int ACCESS_KINDS       = 7;

    // Outside the rotation
    localparam int ACCESS_RUN_WRITE = 7;

    bit  hang_guard     = 0;
    int  hangs          = 0;
    int  avoid_landmark = -1;
    bit  run_expected   = 1;
    real slowest_core   = 0.0;

    // A conditional on two string literals pads the shorter one, so strings
    // are chosen through arguments.
    function string either_text(bit condition, string chosen, string other);
      if (condition)
        return chosen;
      return other;
    endfunction

    function string domain_text(int domain);
      return either_text(domain == DOMAIN_FABRIC, "fabric", "compute");
    endfunction

    function string access_text(int kind);
      case (kind)
        ACCESS_FIFO:        return "FIFO entry";
        ACCESS_CONTROL:     return "CTRL read";
        ACCESS_TABLE_READ:  return "table read";
        ACCESS_ID:          return "ID read";
        ACCESS_STATUS:      return "FIFO_STAT read";
        ACCESS_CAMERA:      return "camera read";
        ACCESS_RUN_WRITE:   return "CTRL write";
        default:            return "table write";
      endcase
    endfunction

    function real random_ns(real limit);
      return limit * real'(random_below(1000)) / 1000.0;
    endfunction

    // ------------------------------------------------------------------------
    // Clock control
    // ------------------------------------------------------------------------

    function real edge_distance(real moment, real last_edge, real spacing);
      real phase = moment - last_edge;
      phase = phase - spacing * $floor(phase / spacing);
      return (phase < spacing - phase) ? phase : spacing - phase;
    endfunction

    // Reset pins clear of both edges
    function bit pins_clear(real moment);
      if (!core_stopped && edge_distance(moment, core_last_edge, core_running / 2.0) < EDGE_MARGIN)
        return 0;
      if (!fabric_stopped && edge_distance(moment, fabric_last_edge, fabric_running / 2.0) < EDGE_MARGIN)
        return 0;
      return 1;
    endfunction

    task wait_pins_clear();
      while (!pins_clear($realtime))
        #0.25;
    endtask

    // Restart clear of the other clock
    function bit start_clear(real moment, real period, bit other_stopped, real other_last, real other_period);
      if (other_stopped)
        return 1;
      for (int k = 0; k < 40; k++)
        if (edge_distance(moment + real'(k) * period, other_last, other_period) < EDGE_MARGIN)
          return 0;
      return 1;
    endfunction

    // Halt after the low half
    task stop_core();
      core_stopped = 1'b1;
      while ($realtime < core_last_edge + core_running)
        #0.25;
    endtask

    task stop_fabric();
      fabric_stopped = 1'b1;
      while ($realtime < fabric_last_edge + fabric_running)
        #0.25;
    endtask

    task start_core(input real period, input real delay);
      #(delay);
      while (!start_clear($realtime, period, fabric_stopped, fabric_last_edge, fabric_running))
        #0.25;
      core_running = period;
      core_stopped = 1'b0;
      if (period > slowest_core)
        slowest_core = period;
    endtask

    task start_fabric(input real period, input real delay);
      #(delay);
      while (!start_clear($realtime, period, core_stopped, core_last_edge, core_running))
        #0.25;
      fabric_running = period;
      fabric_stopped = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Resets at the minimum length
    // ------------------------------------------------------------------------

    // Release just after a clk_fabric edge
    task fabric_reset_min(input int cycles, output real asserted, output real released);
      wait_pins_clear();
      rst_fabric_n = 1'b0;
      asserted     = $realtime;
      do
        @(posedge clk_fabric);
      while ($realtime + 1.0 < asserted + real'(cycles) * fabric_running);
      #1.0;
      wait_pins_clear();
      rst_fabric_n = 1'b1;
      released     = $realtime;
    endtask

    // Length and four clk_core edges
    task core_reset_min(input real length, output real asserted, output real released);
      longint first;
      wait_pins_clear();
      core_reset_assert();
      asserted = $realtime;
      first    = core_cycle;
      #(length);
      while (core_cycle - first < 4)
        @(posedge clk_core);
      wait_pins_clear();
      rst_core_n = 1'b1;
      released   = $realtime;
    endtask

    // ------------------------------------------------------------------------
    // Traffic and the entries a reset meets
    // ------------------------------------------------------------------------

    int traffic_low  [$];
    int traffic_high [$];

    // Bursts until a reset stops them
    task traffic();
      feed(feed_list.size(), REFUSE_RESET);
      feed_list.delete();
      feed_policy_list.delete();
    endtask

    // Host that waits for bit 16
    bit writer_stop = 0;

    task host_writer();
      logic [31:0] status;
      bit          ok;

      writer_stop = 0;
      while (!writer_stop) begin
        read_fifo_stat(status, ok);
        if (!ok)
          break;
        if (!status[16] && status[6:0] != 7'd0 && !writer_stop) begin
          queue_entries(4);
          feed(4, REFUSE_RESET);
          feed_list.delete();
          feed_policy_list.delete();
          if (feed_stopped)
            break;
        end
      end
    endtask

    task queue_entries(input int count);
      for (int i = 0; i < count; i++)
        queue_feed(next_pick());
    endtask

    // Entries a fabric reset met
    int traffic_entries = 0;

    function void open_since(real asserted, real limit);
      uncertain.delete();
      traffic_entries = fed_id.size();
      foreach (fed_id[i]) begin
        int id = fed_id[i];
        if (id >= 0 && fed_accepted[i] && (scoreboard.seen[id] == 0 || scoreboard.arrival_time[id] > asserted)) begin
          scoreboard.set_range(id, 0, 1);
          scoreboard.set_deadline(id, limit);
          uncertain.push_back(id);
        end
      end
    endfunction

    // The traffic goes on until one of its beats is refused, so an entry it
    // wrote after a refusal came after the clear and must leave. The others
    // may not leave after the compute reset.
    function void close_traffic(real asserted);
      bit refused = 0;
      foreach (fed_id[i]) begin
        int id = fed_id[i];
        if (!fed_accepted[i])
          refused |= fed_time[i] > asserted;
        else if (!refused && id >= 0 && scoreboard.seen[id] < scoreboard.max_count[id]) begin
          scoreboard.set_range(id, 0, scoreboard.max_count[id]);
          if (scoreboard.deadline[id] > asserted)
            scoreboard.set_deadline(id, asserted);
        end
      end
    endfunction

    function void set_uncertain_deadline(real limit);
      foreach (uncertain[i])
        scoreboard.set_deadline(uncertain[i], limit);
    endfunction

    function int uncertain_left();
      int count = 0;
      foreach (uncertain[i])
        count += int'(scoreboard.seen[uncertain[i]] > 0);
      return count;
    endfunction

    // Entries written after a moment
    function void count_after(real moment, output int written, output int left);
      written = 0;
      left    = 0;
      for (int i = 0; i < traffic_entries; i++)
        if (fed_id[i] >= 0 && fed_accepted[i] && fed_time[i] > moment) begin
          written++;
          left += int'(scoreboard.seen[fed_id[i]] > 0);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Transfers around the clear
    // ------------------------------------------------------------------------

    // Each transfer follows a FIFO_STAT poll, and its expected response
    // comes from the polls on either side of it: OKAY after a poll that read
    // bit 16 clear, ERROR before one that read it set, either between. The
    // first transfer, posted at the release, counts as after a set bit.
    int          access_kind   [$];
    int          access_first  [$];
    int          access_second [$];
    int          access_poll   [$];
    logic [31:0] access_value  [$];
    logic [31:0] access_mask   [$];
    logic [63:0] access_word   [$];
    int          access_target [$];
    int          stream_polls  [$];
    int          trailing_poll;
    int          access_turn = 0;

    // Bound of the fall of bit 16
    localparam int  DENSE_POLLS = 12;
    localparam real DENSE_LEAD  = 160.0;

    real stream_reference = 1.0e18;
    real stream_bound     = 0.0;
    int  stream_next_kind = -1;
    bit  stream_held      = 0;

    function void post_access(int kind, int poll);
      int          first  = -1;
      int          second = -1;
      logic [31:0] value  = 32'h0;
      logic [31:0] mask   = 32'hFFFF_FFFF;
      logic [63:0] word   = 64'h0;
      int          target = -1;
      int          c;
      int          r;

      case (kind)
        ACCESS_FIFO: begin
          target = next_pick();
          first  = master.post(ADDR_FIFO, 1'b1, case_obs[target][31:0]);
          second = master.post(ADDR_FIFO | 14'h4, 1'b1, case_obs[target][63:32]);
        end
        ACCESS_CONTROL: begin
          first = master.post(ADDR_CTRL, 1'b0, 32'h0);
          value = {31'h0, run_expected};
        end
        ACCESS_TABLE_READ: begin
          target = spare_landmarks[8 + random_below(8)];
          if (target == avoid_landmark)
            target = spare_landmarks[8 + (random_below(7) + 1 + target) % 8];
          word   = landmark_shadow[target];
          first  = master.post(landmark_address(target), 1'b0, 32'h0);
          second = master.post(landmark_address(target) | 14'h4, 1'b0, 32'h0);
        end
        ACCESS_ID: begin
          first = master.post(ADDR_ID, 1'b0, 32'h0);
          value = ID_VALUE;
        end
        ACCESS_STATUS: begin
          first = master.post(ADDR_FIFO_STAT, 1'b0, 32'h0);
        end
        ACCESS_RUN_WRITE: begin
          value = {31'h0, !run_expected};
          first = master.post(ADDR_CTRL, 1'b1, value);
        end
        ACCESS_CAMERA: begin
          c     = random_below(4);
          r     = random_below(6);
          first = master.post(camera_address(c, r), 1'b0, 32'h0);
          value = camera_shadow[6 * c + r] & CAMERA_MASK[r];
          mask  = CAMERA_MASK[r];
        end
        default: begin
          target = spare_landmarks[random_below(8)];
          if (target == avoid_landmark)
            target = spare_landmarks[(random_below(7) + 1 + target) % 8];
          word   = random_word();
          first  = master.post(landmark_address(target), 1'b1, word[31:0]);
          second = master.post(landmark_address(target) | 14'h4, 1'b1, word[63:32]);
        end
      endcase
      access_kind.push_back(kind);
      access_first.push_back(first);
      access_second.push_back(second);
      access_poll.push_back(poll);
      access_value.push_back(value);
      access_mask.push_back(mask);
      access_word.push_back(word);
      access_target.push_back(target);
    endfunction

    // Transfers until bit 16 has fallen
    task access_stream(input int first_kind);
      int after_fall = -1;
      int rounds     = 0;
      bit dense_done = 0;

      access_kind.delete();
      access_first.delete();
      access_second.delete();
      access_poll.delete();
      access_value.delete();
      access_mask.delete();
      access_word.delete();
      access_target.delete();
      stream_polls.delete();
      if (first_kind >= 0) begin
        post_access(first_kind, -1);
        if (first_kind == ACCESS_FIFO) begin
          master.wait_tag(access_second[0]);
          void'(register_entry(access_target[0], access_first[0], access_second[0], POLICY_NORMAL, REFUSE_RESET));
        end
      end

      while (after_fall < ACCESS_KINDS && rounds < 150) begin
        int poll;
        int kind;
        int last;

        if (after_fall < 0 && !dense_done && $realtime > stream_reference + stream_bound - DENSE_LEAD) begin
          for (int i = 0; i < DENSE_POLLS; i++) begin
            poll = master.post(ADDR_FIFO_STAT, 1'b0, 32'h0);
            stream_polls.push_back(poll);
          end
          master.wait_tag(poll);
          dense_done = 1;
          if (master.status(poll) == OKAY && !master.data(poll)[16])
            after_fall = 0;
        end

        poll = master.post(ADDR_FIFO_STAT, 1'b0, 32'h0);
        kind = (after_fall == 0) ? ACCESS_FIFO : access_turn % ACCESS_KINDS;
        if (stream_held)
          kind = ACCESS_ID;
        else if (stream_next_kind >= 0) begin
          kind             = stream_next_kind;
          stream_next_kind = -1;
        end
        access_turn++;
        stream_polls.push_back(poll);
        post_access(kind, poll);
        last = (access_second[access_second.size() - 1] >= 0) ? access_second[access_second.size() - 1]
                                                               : access_first[access_first.size() - 1];
        master.wait_tag(last);
        if (kind == ACCESS_FIFO)
          void'(register_entry(access_target[access_target.size() - 1], access_first[access_first.size() - 1],
                               last, POLICY_NORMAL, REFUSE_RESET));
        if (after_fall >= 0)
          after_fall++;
        else if (master.status(poll) == OKAY && !master.data(poll)[16])
          after_fall = 0;
        rounds++;
      end
      trailing_poll = master.post(ADDR_FIFO_STAT, 1'b0, 32'h0);
      stream_polls.push_back(trailing_poll);
      master.wait_tag(trailing_poll);
    endtask

    function int poll_state(int tag);
      if (tag < 0)
        return 1;
      if (master.status(tag) != OKAY)
        return -1;
      return int'(master.data(tag)[16]);
    endfunction

    // Each rule reported once
    bit status_space_failed    = 0;
    bit status_overflow_failed = 0;

    function void check_status_value(int tag, bit first, string what);
      logic [31:0] status = master.data(tag);
      if (master.status(tag) != OKAY)
        return;
      if (status[16] && status[6:0] != 7'd0 && !status_space_failed) begin
        fail($sformatf("%s: FIFO_STAT 0x%08h shows %0d free bursts while bit 16 is set", what, status, status[6:0]));
        status_space_failed = 1;
      end
      if (status[8] != overflow_expected && !status_overflow_failed) begin
        fail($sformatf("%s: FIFO_STAT 0x%08h, overflow bit %0d expected", what, status, overflow_expected));
        status_overflow_failed = 1;
      end
      if (first && !status[16])
        fail($sformatf("%s: FIFO_STAT 0x%08h in the first cycle after the release, bit 16 clear", what, status));
    endfunction

    int  judged_transfers = 0;
    int  stream_accepted  = 0;
    real stream_fall      = -1.0;
    real stream_last_set  = -1.0;

    // A transfer that needs the compute side or the FIFO shows bit 16 at
    // the edge where it was taken: refused while it is set, taken while it is
    // clear. An ERROR is given two edges before the transfer ends, however
    // long the transfer waited.
    localparam int SHOWS_BIT   = 0;
    localparam int SHOWS_BOTH  = 1;
    localparam int SHOWS_SET   = 2;
    localparam int SHOWS_CLEAR = 3;

    real evidence_time [$];
    bit  evidence_set  [$];

    function void add_evidence(int tag, int shows);
      logic [1:0] outcome;
      if (tag < 0 || !master.done(tag))
        return;
      outcome = master.status(tag);
      if (shows == SHOWS_BIT) begin
        if (outcome == OKAY) begin
          evidence_time.push_back(master.finish_time(tag) - fabric_running);
          evidence_set.push_back(master.data(tag)[16]);
        end
      end else if (outcome == ERROR && shows != SHOWS_CLEAR) begin
        evidence_time.push_back(master.finish_time(tag) - 2.0 * fabric_running);
        evidence_set.push_back(1'b1);
      end else if (outcome == OKAY && shows != SHOWS_SET) begin
        evidence_time.push_back(master.finish_time(tag) - real'(master.waits(tag) + 1) * fabric_running);
        evidence_set.push_back(1'b0);
      end
    endfunction

    function void gather_evidence();
      evidence_time.delete();
      evidence_set.delete();
      foreach (stream_polls[i])
        add_evidence(stream_polls[i], SHOWS_BIT);
      foreach (access_kind[i])
        case (access_kind[i])
          ACCESS_FIFO: begin
            add_evidence(access_first[i], SHOWS_BOTH);
            add_evidence(access_second[i], SHOWS_CLEAR);
          end
          ACCESS_CONTROL, ACCESS_CAMERA, ACCESS_RUN_WRITE: add_evidence(access_first[i], SHOWS_BOTH);
          ACCESS_TABLE_READ:             add_evidence(access_first[i], SHOWS_BOTH);
          ACCESS_TABLE_WRITE: begin
            add_evidence(access_first[i], SHOWS_SET);
            add_evidence(access_second[i], SHOWS_BOTH);
          end
          ACCESS_STATUS:                 add_evidence(access_first[i], SHOWS_BIT);
          default: ;
        endcase
      foreach (traffic_low[i]) begin
        add_evidence(traffic_low[i], SHOWS_BOTH);
        add_evidence(traffic_high[i], SHOWS_CLEAR);
      end
    endfunction

    // Responses, and the fall of bit 16 against its bound
    function void judge_stream(string what, real released, real reference, real bound, real evidence_from,
                               real hold_end, real blind_until, string reference_text);
      real last_set    = -1.0;
      real first_clear = -1.0;
      bit  set_again   = 0;

      judged_transfers       = 0;
      stream_accepted        = 0;
      stream_fall            = -1.0;
      stream_last_set        = -1.0;
      status_space_failed    = 0;
      status_overflow_failed = 0;

      foreach (stream_polls[i]) begin
        check_response(stream_polls[i], EXPECT_OKAY, SIDE_FABRIC, {what, ": FIFO_STAT poll"});
        check_status_value(stream_polls[i], 0, what);
        judged_transfers++;
      end

      gather_evidence();
      foreach (evidence_time[i])
        if (evidence_time[i] >= evidence_from && !evidence_set[i] && evidence_time[i] >= blind_until) begin
          if (evidence_time[i] < hold_end)
            fail($sformatf("%s: FIFO_STAT bit 16 clear %0.1f ns before the stopped clock ran again", what,
                           hold_end - evidence_time[i]));
          if (first_clear < 0.0 || evidence_time[i] < first_clear)
            first_clear = evidence_time[i];
        end
      foreach (evidence_time[i])
        if (evidence_time[i] >= evidence_from && evidence_set[i]) begin
          if (first_clear >= 0.0 && evidence_time[i] > first_clear) begin
            if (!set_again)
              fail($sformatf("%s: FIFO_STAT bit 16 set again %0.1f ns after %s, having fallen by %0.1f ns",
                             what, evidence_time[i] - reference, reference_text, first_clear - reference));
            set_again = 1;
          end else if (evidence_time[i] > last_set)
            last_set = evidence_time[i];
        end

      if (first_clear < 0.0)
        fail($sformatf("%s: FIFO_STAT bit 16 never fell, still set %0.1f ns after %s", what,
                       last_set - reference, reference_text));
      else begin
        stream_fall     = first_clear - reference;
        stream_last_set = (last_set >= 0.0) ? last_set - reference : -1.0;
        if (last_set > reference + bound)
          fail($sformatf("%s: FIFO_STAT bit 16 still set %0.1f ns after %s, bound %0.1f ns", what,
                         last_set - reference, reference_text, bound));
        else if (first_clear > reference + bound + fabric_running)
          fail($sformatf("%s: bound not judged, bit 16 seen set %0.1f ns and clear %0.1f ns after %s, bound %0.1f ns",
                         what, stream_last_set, stream_fall, reference_text, bound));
      end

      foreach (access_kind[i]) begin
        int    kind   = access_kind[i];
        int    first  = access_first[i];
        int    second = access_second[i];
        int    state_before = poll_state(access_poll[i]);
        int    state_after  = poll_state((i + 1 < access_kind.size()) ? access_poll[i + 1] : trailing_poll);
        int    expected = (access_poll[i] < 0 || state_after == 1) ? EXPECT_ERROR :
                          (state_before == 0) ? EXPECT_OKAY : EXPECT_EITHER;
        string label  = $sformatf("%s: %s%s", what, access_text(kind),
                                  either_text(access_poll[i] < 0, " in the first cycle after the release", ""));

        judged_transfers++;
        if (access_poll[i] < 0 && master.request_time[first % master.SLOTS] > released + fabric_running + master.skew + 0.5)
          fail($sformatf("%s: not in the first cycle, address phase %0.1f ns after the release", label,
                         master.request_time[first % master.SLOTS] - released));
        case (kind)
          ACCESS_ID: begin
            check_response(first, EXPECT_OKAY, SIDE_FABRIC, label);
            if (master.status(first) == OKAY && master.data(first) != ID_VALUE)
              fail($sformatf("%s: read 0x%08h", label, master.data(first)));
          end
          ACCESS_STATUS: begin
            check_response(first, EXPECT_OKAY, SIDE_FABRIC, label);
            check_status_value(first, access_poll[i] < 0, label);
          end
          ACCESS_FIFO: begin
            bit accepted;
            check_response(first, expected, SIDE_FABRIC, {label, " low beat"});
            check_response(second, (master.status(first) == OKAY) ? EXPECT_OKAY : EXPECT_ERROR, SIDE_FABRIC,
                           {label, " high beat"});
            accepted = master.status(first) == OKAY && master.status(second) == OKAY;
            stream_accepted += int'(accepted);
          end
          ACCESS_RUN_WRITE: begin
            check_response(first, expected, SIDE_COMPUTE, label);
            if (master.status(first) == OKAY)
              run_expected = access_value[i][0];
          end
          ACCESS_CONTROL, ACCESS_CAMERA: begin
            if (kind == ACCESS_CONTROL)
              access_value[i] = {31'h0, run_expected};
            check_response(first, expected, SIDE_COMPUTE, label);
            if (master.status(first) == OKAY && ((master.data(first) ^ access_value[i]) & access_mask[i]) != 0)
              fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", label, master.data(first),
                             access_value[i], access_mask[i]));
          end
          ACCESS_TABLE_READ: begin
            check_response(first, expected, SIDE_COMPUTE, {label, " low half"});
            if (master.status(first) == OKAY) begin
              check_response(second, EXPECT_OKAY, SIDE_FABRIC, {label, " high half"});
              if (master.status(second) == OKAY && {master.data(second), master.data(first)} != access_word[i])
                fail($sformatf("%s: landmark %0d read %08h%08h, expected %016h", label, access_target[i],
                               master.data(second), master.data(first), access_word[i]));
            end else
              check_response(second, EXPECT_EITHER, SIDE_ANY, {label, " high half"});
          end
          default: begin
            check_response(first, (expected == EXPECT_OKAY) ? EXPECT_OKAY : EXPECT_EITHER, SIDE_FABRIC, {label, " low half"});
            check_response(second, expected, SIDE_COMPUTE, {label, " high half"});
            if (master.status(second) == OKAY && master.status(first) == OKAY)
              landmark_shadow[access_target[i]] = access_word[i];
            else if (master.status(second) == OKAY) begin
              landmark_shadow[access_target[i]][63:32] = access_word[i][63:32];
              landmark_known[access_target[i]] = 0;
            end
          end
        endcase
      end
    endfunction

    // A high half taken after a refused low half leaves a low half that the
    // bench cannot know, so the landmark is read again.
    bit landmark_known [512];

    task learn_spare_landmarks(input string what);
      foreach (spare_landmarks[i]) begin
        int          l = spare_landmarks[i];
        logic [31:0] low;
        logic [31:0] high;
        if (!landmark_known[l]) begin
          read_register(landmark_address(l), SIDE_COMPUTE, {what, ": landmark low half"}, low);
          read_register(landmark_address(l) | 14'h4, SIDE_FABRIC, {what, ": landmark high half"}, high);
          if (high != landmark_shadow[l][63:32])
            fail($sformatf("%s: landmark %0d high half 0x%08h, written 0x%08h", what, l, high, landmark_shadow[l][63:32]));
          landmark_shadow[l] = {high, low};
          landmark_known[l]  = 1;
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // After the clear
    // ------------------------------------------------------------------------

    int spare_keyframe = -1;

    // Read-back, new entries, deadline
    task after_clear(input string what, input real deadline, input int entries, input bit registers);
      int c = random_below(4);
      int r = random_below(6);

      check_read(ADDR_CTRL, {31'h0, run_expected}, 32'hFFFF_FFFF, SIDE_COMPUTE, {what, ": CTRL.run after the clear"});
      check_read(camera_address(c, r), camera_shadow[6 * c + r], CAMERA_MASK[r], SIDE_COMPUTE,
                 {what, ": camera register after the clear"});
      learn_spare_landmarks(what);
      if (registers) begin
        int          l = spare_landmarks[random_below(8)];
        logic [63:0] word = random_word();
        write_register(ADDR_CTRL, 32'h0, EXPECT_OKAY, SIDE_COMPUTE, {what, ": CTRL write of 0"});
        check_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, SIDE_COMPUTE, {what, ": CTRL after a write of 0"});
        write_register(ADDR_CTRL, 32'h1, EXPECT_OKAY, SIDE_COMPUTE, {what, ": CTRL write of 1"});
        run_expected = 1;
        check_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, SIDE_COMPUTE, {what, ": CTRL after a write of 1"});
        for (int i = 0; i < 6; i++)
          void'(post_checked(camera_address(3, i), 1'b1, camera_shadow[18 + i], 32'h0, EXPECT_OKAY, SIDE_COMPUTE,
                             {what, ": camera 3 write"}));
        for (int i = 0; i < 6; i++)
          void'(post_checked(camera_address(3, i), 1'b0, camera_shadow[18 + i], CAMERA_MASK[i], EXPECT_OKAY,
                             SIDE_COMPUTE, $sformatf("%s: camera 3 register %0d read", what, i)));
        post_word(landmark_address(l), word, {what, ": landmark write"});
        post_word_check(landmark_address(l), word, {what, ": landmark read"});
        landmark_shadow[l] = word;
        for (int w = 0; w < 4; w++)
          post_word_check(pose_address(spare_keyframe, w), pose_shadow[4 * spare_keyframe + w],
                          $sformatf("%s: keyframe %0d word %0d", what, spare_keyframe, w));
        finish_posted();
      end
      if (!run_expected) begin
        set_run(1);
        run_expected = 1;
      end

      queue_entries(entries);
      feed(entries);
      wait_results(600, what);
      while ($realtime < deadline)
        wait_core(8);
      check_fifo_empty(what);
      check_obs_done(what);
    endtask

    // ------------------------------------------------------------------------
    // Case bookkeeping
    // ------------------------------------------------------------------------

    string case_title = "";
    string case_failure = "";
    int    case_printed = 0;
    int    case_failures_before;
    int    case_late_before;
    int    case_discarded_before;
    int    case_repeated_before;
    int    case_unknown_before;
    int    case_hangs_before;
    int    case_first_id;
    int    cases_passed = 0;
    int    cases_failed = 0;

    function void begin_case(string title);
      case_title            = title;
      case_failure          = "";
      case_printed          = 0;
      master.case_failure     = "";
      monitor.case_failure    = "";
      scoreboard.case_failure = "";
      case_failures_before  = total_failures();
      case_late_before      = scoreboard.late_results;
      case_discarded_before = scoreboard.discarded_results;
      case_repeated_before  = scoreboard.repeated_results;
      case_unknown_before   = scoreboard.unknown_results;
      case_hangs_before     = hangs;
      case_first_id         = scoreboard.entries;
      slowest_core          = core_running;
      stream_reference      = 1.0e18;
      stream_bound          = clear_bound();
      stream_next_kind      = -1;
      stream_held           = 0;
      traffic_low.delete();
      traffic_high.delete();
      uncertain.delete();
      forget_fed();
    endfunction

    function string case_first_failure();
      if (case_failure != "")
        return case_failure;
      if (scoreboard.case_failure != "")
        return {"scoreboard: ", scoreboard.case_failure};
      if (master.case_failure != "")
        return {"ahb: ", master.case_failure};
      return {"result link: ", monitor.case_failure};
    endfunction

    task end_case(input string clocks, input string checked);
      int lost = 0;
      int failed;

      for (int id = case_first_id; id < scoreboard.entries; id++)
        if (scoreboard.seen[id] < scoreboard.min_count[id]) begin
          lost++;
          scoreboard.set_range(id, scoreboard.seen[id], scoreboard.max_count[id]);
        end
      if (lost > 0)
        fail($sformatf("%s: %0d observations written after the clear never left", case_title, lost));

      failed = total_failures() - case_failures_before;
      if (failed == 0) begin
        cases_passed++;
        $display("case %s [%s]: %s: PASS", case_title, clocks, checked);
      end else begin
        cases_failed++;
        $display("case %s [%s]: %s: FAIL, %0d failures (stale %0d, repeated %0d, unknown %0d, lost %0d, hangs %0d), first: %s",
                 case_title, clocks, checked, failed,
                 scoreboard.late_results - case_late_before + scoreboard.discarded_results - case_discarded_before,
                 scoreboard.repeated_results - case_repeated_before, scoreboard.unknown_results - case_unknown_before,
                 lost, hangs - case_hangs_before, case_first_failure());
        restore_state();
      end
    endtask

    // Known state after a failed case
    task restore_state();
      real asserted;
      real released;
      if (core_stopped || core_running != core_period) begin
        stop_core();
        start_core(core_period, 0.0);
      end
      if (fabric_stopped || fabric_running != FABRIC_PERIOD) begin
        stop_fabric();
        start_fabric(FABRIC_PERIOD, 0.0);
      end
      monitor.ready_mode = READY_HIGH;
      fork
        fabric_reset_min(10, asserted, released);
        core_reset_min(2.0 * RESET_NS, asserted, released);
      join
      wait_fabric(40);
      scoreboard.close_pending($realtime);
      for (int id = case_first_id; id < scoreboard.entries; id++)
        scoreboard.set_range(id, scoreboard.seen[id], scoreboard.seen[id]);
      overflow_expected = 0;
      run_expected      = 0;
      wait_compute_ready("restore after a failed case");
      feed_list.delete();
      feed_policy_list.delete();
      learn_all_spare_landmarks();
      set_run(1);
      run_expected = 1;
    endtask

    function void learn_all_spare_landmarks();
      foreach (spare_landmarks[i])
        landmark_known[spare_landmarks[i]] = 0;
    endfunction

    function string bound_text(real bound);
      if (stream_last_set < 0.0)
        return $sformatf("bit 16 read clear from %0.1f ns on (bound %0.1f ns)", stream_fall, bound);
      return $sformatf("bit 16 read set %0.1f ns and clear %0.1f ns after it (bound %0.1f ns)", stream_last_set,
                       stream_fall, bound);
    endfunction

    // ------------------------------------------------------------------------
    // Cases with a stopped or slow clock
    // ------------------------------------------------------------------------

    // At 200 ns the lanes read a lone entry long before the next clk_fabric
    // edge, so it must be complete in the macro when its pointer crosses.
    task case_slow_fabric_entries();
      string what = "entries one at a time, slow clk_fabric";

      begin_case(what);
      monitor.ready_mode = READY_HIGH;
      stop_fabric();
      start_fabric(SLOW_FABRIC_PERIOD, random_ns(20.0));
      for (int i = 0; i < 4; i++) begin
        queue_entries(1);
        feed(1);
        wait_results(200, what);
      end
      stop_fabric();
      start_fabric(FABRIC_PERIOD, random_ns(20.0));
      check_fifo_empty(what);
      end_case("clk_fabric at 200 ns, clk_core 7.5 ns", "4 entries into an empty FIFO, each result once and in time");
    endtask

    // clk_core stopped or slow across a fabric reset
    task case_core_clock_fabric_reset(input bit slow, input int number);
      string what = $sformatf("%s clk_core, fabric reset %0d", either_text(slow, "slow", "stopped"), number);
      real   stop_edge;
      real   asserted;
      real   released;
      real   restart = 0.0;
      real   reference;
      real   deadline;
      int    written;
      int    left;

      begin_case(what);
      monitor.ready_mode = READY_HIGH;
      queue_entries(32);
      fork
        traffic();
        begin
          wait_fabric(10 + random_below(16));
          stop_core();
          stop_edge = core_last_edge;
          if (slow)
            start_core(SLOW_CORE_PERIOD[number % 2], random_ns(20.0));
          wait_fabric(3 + random_below(10));
          #(1.0 + random_ns(17.0));

          // At 160 ns the reset starts just after an edge of clk_core and
          // ends before the next one, so that no edge samples it.
          if (slow && number % 2 == 1) begin
            @(posedge clk_core);
            #2.0;
          end
          fabric_reset_min(5, asserted, released);
        end
      join
      open_since(asserted, 1.0e18);

      fork
        begin
          if (slow) begin
            wait_fabric(2 + random_below(10));
            stop_core();
          end else
            wait_fabric(4 + random_below(16));
          start_core(core_period, random_ns(7.5));
          restart          = $realtime;
          reference        = (restart > released) ? restart : released;
          stream_reference = reference;
          deadline         = reference + 3.0 * FABRIC_PERIOD + real'(DRAIN_CYCLES) * core_period;
          set_uncertain_deadline(deadline);
        end
        access_stream(number % ACCESS_KINDS);
      join
      overflow_expected = 0;
      judge_stream(what, released, reference, clear_bound(), released, slow ? released : restart, released,
                   "clk_core at its period");

      after_clear(what, deadline, 8, 1);
      count_after(stop_edge, written, left);
      if (!slow && left > 1)
        fail($sformatf("%s: %0d of %0d entries written while clk_core was stopped left, at most 1 may", what,
                       left, written));
      check_prefix(what);
      end_case($sformatf("clk_core %s from %0.1f ns before the reset for %0.1f ns, clk_fabric 20 ns",
                         either_text(slow, $sformatf("at %0.0f ns", SLOW_CORE_PERIOD[number % 2]), "stopped"),
                         asserted - stop_edge, restart - stop_edge),
               $sformatf("%0d of %0d entries the reset met left in FIFO order, %0d of %0d written %s left, %s, %0d transfers judged, CTRL.run kept, registers and tables read back, %0d new entries once",
                         uncertain_left(), uncertain.size(), left, written, either_text(slow, "while slow", "while stopped (at most 1)"),
                         bound_text(clear_bound()), judged_transfers, 8 + stream_accepted));
    endtask

    // clk_fabric stopped or slow across a compute reset
    task case_fabric_clock_core_reset(input bit slow, input int number);
      string what = $sformatf("%s clk_fabric, compute reset %0d", either_text(slow, "slow", "stopped"), number);
      real   stop_edge;
      real   asserted;
      real   released;
      real   restart;
      real   reference;

      begin_case(what);
      monitor.ready_mode = READY_HIGH;
      queue_entries(32);
      fork
        traffic();
        begin
          wait_fabric(10 + random_below(16));
          stop_fabric();
          stop_edge = fabric_last_edge;
          if (slow) begin
            start_fabric(SLOW_FABRIC_PERIOD, random_ns(20.0));
            wait_fabric(1 + random_below(2));
          end
          #(1.0 + random_ns(30.0));
          core_reset_min(RESET_NS + random_ns(40.0), asserted, released);
          run_expected = 0;
          if (slow) begin
            wait_fabric(1 + random_below(3));
            stop_fabric();
          end else
            #(20.0 + random_ns(180.0));
          start_fabric(FABRIC_PERIOD, random_ns(20.0));
          restart = $realtime;
        end
      join
      close_traffic(asserted);

      reference        = (restart > released) ? restart : released;
      stream_reference = reference;
      access_stream(-1);
      judge_stream(what, released, reference, clear_bound(), restart, restart, restart + 4.0 * FABRIC_PERIOD,
                   "clk_fabric at its period");
      after_clear(what, 0.0, 8, 1);
      end_case($sformatf("clk_fabric %s from %0.1f ns before the reset for %0.1f ns, clk_core 7.5 ns",
                         either_text(slow, "at 200 ns", "stopped"), asserted - stop_edge, restart - stop_edge),
               $sformatf("no entry written before the reset leaves after it, %s, %0d transfers judged, CTRL.run and OBS_DONE cleared, registers and tables read back, %0d new entries once",
                         bound_text(clear_bound()), judged_transfers, 8 + stream_accepted));
    endtask

    // A second reset meets each phase of the first one's clear sequence. A
    // further sequence may follow the current one, so the bound is that of
    // two.
    task case_reset_in_sequence(input int first, input int second, input int edges);
      string what = $sformatf("%s reset, %s reset %0d edges after its release", domain_text(first),
                              domain_text(second), edges);
      real   asserted;
      real   released;
      real   second_asserted;
      real   second_released;
      real   restart = 0.0;
      real   reference;
      real   deadline = 0.0;
      bit    core_reset = (first == DOMAIN_CORE) || (second == DOMAIN_CORE);
      int    writer_first;
      int    first_group [$];
      int    second_group [$];
      int    between = 0;
      int    first_left;
      int    second_left;

      begin_case(what);
      monitor.ready_mode = READY_HIGH;
      queue_entries(6);
      feed(6);
      wait_fabric(random_below(4));
      #(1.0 + random_ns(17.0));
      if (first == DOMAIN_FABRIC) begin
        fabric_reset_min(5, asserted, released);
        open_since(asserted, 1.0e18);
      end else begin
        core_reset_min(RESET_NS, asserted, released);
        run_expected = 0;
      end
      first_group = uncertain;

      writer_first = fed_id.size();
      fork
        host_writer();
        begin
          repeat (edges)
            @(posedge clk_fabric);
          #(1.0 + random_ns(17.0));
          writer_stop = 1;
          if (second == DOMAIN_FABRIC) begin
            stop_core();
            fabric_reset_min(5, second_asserted, second_released);
          end else begin
            stop_fabric();
            #(random_ns(10.0));
            core_reset_min(RESET_NS + random_ns(20.0), second_asserted, second_released);
            run_expected = 0;
            #(5.0 + random_ns(55.0));
            start_fabric(FABRIC_PERIOD, random_ns(20.0));
            restart          = $realtime;
            stream_reference = restart;

            // The fabric side sees the compute side's flag up to three
            // edges after the restart, and may answer as if no clear were
            // wanted until then.
            wait_fabric(3);
          end
        end
      join
      stream_bound = 2.0 * clear_bound();
      if (second == DOMAIN_FABRIC) begin
        for (int i = writer_first; i < fed_id.size(); i++)
          if (fed_id[i] >= 0 && fed_accepted[i]) begin
            between++;
            if (scoreboard.seen[fed_id[i]] == 0 || scoreboard.arrival_time[fed_id[i]] > second_asserted) begin
              scoreboard.set_range(fed_id[i], 0, 1);
              second_group.push_back(fed_id[i]);
            end
          end
        fork
          begin
            wait_fabric(random_below(8));
            start_core(core_period, random_ns(7.5));
            restart          = $realtime;
            stream_reference = (restart > second_released) ? restart : second_released;
            deadline         = stream_reference + 3.0 * FABRIC_PERIOD + real'(DRAIN_CYCLES) * core_period;
            foreach (second_group[i])
              scoreboard.set_deadline(second_group[i], deadline);
            if (!core_reset)
              foreach (first_group[i])
                scoreboard.set_deadline(first_group[i], deadline);
          end
          access_stream(edges % ACCESS_KINDS);
        join
      end else begin
        for (int i = writer_first; i < fed_id.size(); i++)
          between += int'(fed_id[i] >= 0 && fed_accepted[i]);
        close_traffic(second_asserted);
        access_stream(-1);
      end
      overflow_expected = overflow_expected && !(first == DOMAIN_FABRIC || second == DOMAIN_FABRIC);
      reference = (restart > second_released) ? restart : second_released;
      if (second == DOMAIN_FABRIC)
        judge_stream(what, second_released, reference, 2.0 * clear_bound(), second_released, restart, second_released,
                     "the later of the release and the restart");
      else
        judge_stream(what, second_released, reference, 2.0 * clear_bound(), restart, restart,
                     restart + 4.0 * FABRIC_PERIOD, "the later of the release and the restart");
      after_clear(what, deadline, 4, 0);

      uncertain   = first_group;
      first_left  = uncertain_left();
      if (!core_reset)
        check_prefix({what, ", first reset"});
      uncertain   = second_group;
      second_left = uncertain_left();
      if (second == DOMAIN_FABRIC)
        check_prefix({what, ", second reset"});
      end_case($sformatf("%s stopped across the second reset for %0.1f ns, both at their periods otherwise",
                         either_text(second == DOMAIN_FABRIC, "clk_core", "clk_fabric"), restart - second_asserted),
               $sformatf("%s, %0d entries written between the resets and %s, %s, %0d transfers judged, %0d new entries once",
                         either_text(core_reset, "no entry written before a compute reset leaves after it",
                                     $sformatf("%0d of %0d entries the first reset met left in FIFO order", first_left,
                                               first_group.size())), between,
                         either_text(second == DOMAIN_FABRIC, $sformatf("%0d of %0d left in FIFO order", second_left,
                                                                         second_group.size()), "none left"),
                         bound_text(2.0 * clear_bound()), judged_transfers, 4 + stream_accepted));
    endtask

    // Table read cut with clk_core stopped
    int bank_picks [$];
    int bank_cursor = 0;

    task case_table_read_in_reset(input int step);
      string what = $sformatf("table read waiting for u_pose0, fabric reset, step %0d", step);
      int    read_tag;
      int    word = step % 4;
      real   asserted;
      real   released;
      real   restart = 0.0;
      real   reference;
      real   deadline;
      real   stop_after;
      string outcome;
      int    first_compute = -1;

      // Where the first compute-side transfer is a CTRL write just after the
      // restart, only ID reads follow the polls until then.
      int    first_kinds [4] = '{ACCESS_ID, ACCESS_TABLE_READ, ACCESS_ID, ACCESS_CONTROL};

      begin_case(what);
      monitor.ready_mode = READY_HIGH;
      for (int i = 0; i < 12; i++) begin
        queue_feed(bank_picks[bank_cursor % bank_picks.size()]);
        bank_cursor++;
      end
      fork
        traffic();
        begin
          wait_fabric(14 + random_below(6));
          read_tag = master.post(pose_address(spare_keyframe, word), 1'b0, 32'h0);
          master.wait_started(read_tag);
          #(20.0 + 12.0 * real'(step) + random_ns(4.0));
          stop_after = $realtime - master.request_time[read_tag % master.SLOTS];
          stop_core();
          wait_fabric(1 + random_below(3));
          #(1.0 + random_ns(17.0));
          fabric_reset_min(5, asserted, released);
        end
      join
      open_since(asserted, 1.0e18);
      stream_held = step % 2 == 0;

      fork
        begin
          wait_fabric(3 + random_below(12));
          start_core(core_period, random_ns(7.5));
          restart          = $realtime;
          reference        = (restart > released) ? restart : released;
          stream_reference = reference;
          deadline         = reference + 3.0 * FABRIC_PERIOD + real'(DRAIN_CYCLES) * core_period;
          set_uncertain_deadline(deadline);
          if (step % 2 == 0) begin
            stream_next_kind = ACCESS_RUN_WRITE;
            stream_held      = 0;
          end
        end
        access_stream(first_kinds[step % 4]);
      join
      overflow_expected = 0;

      master.wait_tag(read_tag);
      outcome = status_text(read_tag);
      if (master.status(read_tag) == ERROR)
        fail({what, ": table read answered ERROR before the reset"});
      if (master.status(read_tag) == OKAY && master.data(read_tag) != pose_shadow[4 * spare_keyframe + word][31:0])
        fail($sformatf("%s: table read answered 0x%08h, expected 0x%08h", what, master.data(read_tag),
                       pose_shadow[4 * spare_keyframe + word][31:0]));

      judge_stream(what, released, reference, clear_bound(), released, restart, released, "clk_core at its period");
      foreach (access_kind[i])
        if (first_compute < 0 && access_kind[i] != ACCESS_ID && access_kind[i] != ACCESS_STATUS)
          first_compute = i;
      after_clear(what, deadline, 4, 1);
      check_prefix(what);
      end_case($sformatf("clk_core stopped %0.1f ns after the read's address phase, started %0.1f ns after the release",
                         stop_after, restart - released),
               $sformatf("read %s, first compute transfer a %s answered %s, %0d transfers judged from the release with clk_core stopped, %s, CTRL.run written and read back, camera, landmark and keyframe words read back, %0d of %0d entries the reset met left in FIFO order, %0d new entries once",
                         outcome, access_text(access_kind[first_compute]), status_text(access_first[first_compute]), judged_transfers, bound_text(clear_bound()), uncertain_left(), uncertain.size(),
                         4 + stream_accepted));
    endtask

    // ------------------------------------------------------------------------
    // Cases with both clocks running
    // ------------------------------------------------------------------------

    // First cycle after the release
    task case_first_cycle(input int domain, input int kind);
      string what = $sformatf("%s in the first cycle after a %s reset", access_text(kind), domain_text(domain));
      real   asserted;
      real   released;
      real   deadline = 0.0;

      begin_case(what);
      monitor.ready_mode = READY_HIGH;
      queue_entries(4);
      feed(4);
      wait_fabric(random_below(3));
      #(1.0 + random_ns(17.0));
      if (domain == DOMAIN_FABRIC) begin
        fabric_reset_min(5, asserted, released);
        overflow_expected = 0;
      end else begin
        core_reset_min(RESET_NS, asserted, released);
        run_expected = 0;
      end
      if (domain == DOMAIN_FABRIC) begin
        deadline = released + 3.0 * FABRIC_PERIOD + real'(DRAIN_CYCLES) * core_period;
        open_since(asserted, deadline);
      end
      stream_reference = released;
      access_stream(kind);
      judge_stream(what, released, released, clear_bound(), released, released, released, "the release");
      after_clear(what, deadline, 4, 0);
      if (domain == DOMAIN_FABRIC)
        check_prefix(what);
      end_case("both clocks at their periods",
               $sformatf("first transfer answered %s, %s, %0d transfers judged, %0d new entries once",
                         status_text(access_first[0]), bound_text(clear_bound()), judged_transfers, 4 + stream_accepted));
    endtask

    // Two resets that overlap by less than four clk_fabric cycles may meet a
    // sequence in progress, so they are held to two sequences.
    task case_minimum_reset(input int number);
      int    pattern = random_below(5);
      string names [5] = '{"fabric reset alone", "compute reset alone", "both resets at once",
                           "compute reset, then fabric reset", "fabric reset, then compute reset"};
      string what = $sformatf("%s at the minimum length %0d", names[pattern], number);
      real   fabric_asserted = 0.0;
      real   fabric_released = 0.0;
      real   core_asserted   = 0.0;
      real   core_released   = 0.0;
      real   offset          = random_ns(95.0);
      real   later;
      real   overlap         = 0.0;
      real   bound;
      real   deadline        = 0.0;
      bit    target          = random_below(2) == 1;
      bit    write_target    = 0;
      int    traffic_count   = 4 + random_below(13);

      begin_case(what);
      stop_core();
      start_core(core_period, random_ns(7.5));
      monitor.ready_mode = random_below(2);
      queue_entries(traffic_count);
      fork
        traffic();
        begin
          if (target) begin
            void'(start_target(TARGET_HANDSHAKE, random_below(8)));
            write_target = target_is_write;
            if (write_target)
              avoid_landmark = target_landmark;
          end
          wait_fabric(random_below(24));
          #(random_ns(19.0));

          case (pattern)
            0: fabric_reset_min(5, fabric_asserted, fabric_released);
            1: core_reset_min(RESET_NS, core_asserted, core_released);
            2: fork
                 fabric_reset_min(5, fabric_asserted, fabric_released);
                 core_reset_min(RESET_NS, core_asserted, core_released);
               join
            3: fork
                 core_reset_min(RESET_NS, core_asserted, core_released);
                 begin
                   #(offset);
                   fabric_reset_min(5, fabric_asserted, fabric_released);
                 end
               join
            default: fork
                 fabric_reset_min(5, fabric_asserted, fabric_released);
                 begin
                   #(offset);
                   core_reset_min(RESET_NS, core_asserted, core_released);
                 end
               join
          endcase
        end
      join
      monitor.ready_mode = READY_HIGH;
      later = (fabric_released > core_released) ? fabric_released : core_released;
      if (pattern >= 2)
        overlap = ((fabric_released < core_released) ? fabric_released : core_released) -
                  ((fabric_asserted > core_asserted) ? fabric_asserted : core_asserted);
      bound = (pattern < 2 || overlap >= 4.0 * FABRIC_PERIOD) ? clear_bound() : 2.0 * clear_bound();
      if (pattern != 1)
        overflow_expected = 0;
      if (pattern != 0)
        run_expected = 0;

      if (target)
        master.wait_tag(target_tag);
      if (pattern == 0) begin
        deadline = later + 3.0 * FABRIC_PERIOD + real'(DRAIN_CYCLES) * core_period;
        open_since(fabric_asserted, deadline);
      end else
        close_traffic(core_asserted);
      if (target && !target_is_write && master.status(target_tag) == OKAY && master.data(target_tag) != target_value)
        fail($sformatf("%s: register read answered 0x%08h, expected 0x%08h", what, master.data(target_tag), target_value));

      stream_reference = later;
      stream_bound     = bound;
      access_stream(-1);
      judge_stream(what, later, later, bound, later, later, later, "the later release");
      if (write_target)
        check_target_word(0, what);
      avoid_landmark = -1;
      after_clear(what, deadline, 6, 0);
      if (pattern == 0)
        check_prefix(what);
      end_case($sformatf("both at their periods, clk_core phase %0.2f ns, %0.1f ns overlap, ready %s", core_last_edge - fabric_last_edge
                         - core_running * $floor((core_last_edge - fabric_last_edge) / core_running), overlap,
                         "random before the reset"),
               $sformatf("%s, %s, %0d transfers judged, %0d new entries once",
                         either_text(pattern == 0, $sformatf("%0d of %0d entries the reset met left in FIFO order",
                                                             uncertain_left(), uncertain.size()),
                                     "no entry written before the compute reset leaves after it"),
                         bound_text(bound), judged_transfers, 6 + stream_accepted));
    endtask

    // ------------------------------------------------------------------------
    // Replay of a clear out of step
    // ------------------------------------------------------------------------

    // Both clocks are stopped and driven edge by edge on a grid of 12 ns, so
    // that every reset is long enough in time as well as in edges.
    localparam real REPLAY_STEP = 12.0;

    real replay_start;

    task replay_at(input real step);
      if ($realtime < replay_start + step * REPLAY_STEP)
        #(replay_start + step * REPLAY_STEP - $realtime);
    endtask

    task fabric_tick();
      fabric_stopped = 1'b0;
      @(posedge clk_fabric);
      fabric_stopped = 1'b1;
      #1.0;
    endtask

    task core_tick();
      core_stopped = 1'b0;
      @(posedge clk_core);
      core_stopped = 1'b1;
      #1.0;
    endtask

    // A reset that the fabric side sees together with the compute reset can
    // drop a request that the compute side has already sampled, and its
    // acknowledge then answers the next request. The edges and resets are
    // those of a counterexample of the clear proof on its first form, in
    // which clk_core stops with a request kept until a later fabric reset.
    task case_clear_out_of_step();
      string what = "clear out of step, replayed edge by edge";
      real   fabric_asserted;
      real   fabric_released;
      real   core_asserted;
      real   core_released;
      real   last_asserted;
      real   last_released;
      real   restart;
      real   deadline;
      int    stale_first;
      int    stale_count;
      int    stale_left = 0;
      bit    space_shown = 0;
      logic [31:0] status;
      bit    status_ok;

      begin_case(what);
      monitor.ready_mode = READY_HIGH;
      stop_core();
      stop_fabric();
      wait_pins_clear();
      replay_start = $realtime;

      // Both resets, released together after the fifth clk_fabric edge
      rst_fabric_n = 1'b0;
      core_reset_assert();
      for (int i = 0; i < 4; i++) begin
        replay_at(1 + 2 * i);
        fabric_tick();
        core_tick();
      end
      replay_at(9);
      fabric_tick();
      rst_fabric_n = 1'b1;
      rst_core_n   = 1'b1;
      replay_at(10);
      core_tick();
      replay_at(12);
      fabric_tick();

      // Request raised, then a fabric reset that holds it up
      replay_at(14);
      fabric_tick();
      replay_at(16);
      fabric_tick();
      core_tick();
      replay_at(17);
      rst_fabric_n    = 1'b0;
      fabric_asserted = $realtime;
      replay_at(18);
      fabric_tick();
      core_tick();
      replay_at(20);
      fabric_tick();
      replay_at(22);
      fabric_tick();
      core_tick();

      // Compute side takes the request and acknowledges it; the fabric
      // side samples the acknowledge, then clk_fabric stops across a
      // compute reset that the compute side sees together with the fabric
      // reset
      replay_at(24);
      core_tick();
      replay_at(26);
      fabric_tick();
      core_tick();
      replay_at(28);
      fabric_tick();
      core_reset_assert();
      core_asserted = $realtime;
      run_expected  = 0;
      for (int step = 28; step <= 38; step += 2) begin
        replay_at(step);
        core_tick();
      end
      replay_at(40);
      fabric_tick();
      core_tick();
      rst_core_n    = 1'b1;
      core_released = $realtime;

      // Compute side out of both resets and sampling the request before
      // the fabric side, seeing both resets, drops it
      replay_at(42);
      core_tick();
      replay_at(44);
      core_tick();
      replay_at(45);
      core_tick();
      replay_at(46);
      core_tick();
      fabric_tick();
      replay_at(48);
      fabric_tick();
      replay_at(50);
      fabric_tick();
      replay_at(52);
      core_tick();
      replay_at(53);
      fabric_tick();
      rst_fabric_n    = 1'b1;
      fabric_released = $realtime;

      // Fabric side raises a new request and takes the old acknowledge
      // for it; the compute side sees the new request, opens and stops
      replay_at(56);
      fabric_tick();
      core_tick();
      replay_at(58);
      fabric_tick();
      replay_at(59);
      core_tick();
      replay_at(61);
      fabric_tick();
      replay_at(62);
      core_tick();
      replay_at(63);
      fabric_tick();

      // Two entries with clk_core stopped, if the fabric side takes them.
      // A clear that waits for the compute side keeps bit 16 set instead.
      start_fabric(FABRIC_PERIOD, 0.0);
      stale_first = scoreboard.entries;
      for (int polls = 0; polls < 20 && !space_shown; polls++) begin
        read_fifo_stat(status, status_ok);
        space_shown = status_ok && !status[16];
      end
      if (space_shown) begin
        queue_entries(2);
        feed(2);
      end
      stale_count = scoreboard.entries - stale_first;
      wait_fabric(3);
      stop_fabric();

      // Fabric reset; the compute side answers the request it kept, and
      // the first form takes that answer for the request raised by this
      // reset and clears while the compute side is open. The grid resumes
      // at step 81 of the trace.
      replay_start = $realtime - 81.0 * REPLAY_STEP;
      fabric_tick();
      rst_fabric_n  = 1'b0;
      last_asserted = $realtime;
      for (int i = stale_first; i < scoreboard.entries; i++)
        scoreboard.set_range(i, 0, 0);
      for (int step = 83; step <= 87; step += 2) begin
        replay_at(step);
        fabric_tick();
      end
      core_tick();
      replay_at(89);
      fabric_tick();
      replay_at(91);
      fabric_tick();
      rst_fabric_n  = 1'b1;
      last_released = $realtime;
      replay_at(92);
      core_tick();
      replay_at(93);
      fabric_tick();
      replay_at(94);
      core_tick();
      replay_at(95);
      core_tick();
      #(7.0);
      core_tick();
      replay_at(96);
      #(4.0);
      fabric_tick();
      replay_at(98);
      #(4.0);
      fabric_tick();
      replay_at(98.5);
      core_tick();
      replay_at(100);
      fabric_tick();
      replay_at(101);
      core_tick();
      replay_at(102);
      core_tick();

      // Both clocks at their periods again
      start_core(core_period, 0.0);
      start_fabric(FABRIC_PERIOD, random_ns(20.0));
      restart  = $realtime;
      deadline = restart + 3.0 * FABRIC_PERIOD + real'(DRAIN_CYCLES) * core_period;
      overflow_expected = 0;
      wait_compute_ready(what);
      after_clear(what, deadline, 8, 1);
      for (int i = stale_first; i < stale_first + stale_count; i++)
        stale_left += scoreboard.seen[i];
      end_case($sformatf("edges replayed on a %0.0f ns grid, fabric resets of %0.0f and %0.0f ns, compute reset of %0.0f ns",
                         REPLAY_STEP, fabric_released - fabric_asserted, last_released - last_asserted,
                         core_released - core_asserted),
               $sformatf("bit 16 %s with clk_core stopped, %0d of %0d entries written then left, none may, 8 new entries once",
                         either_text(space_shown, "fell", "stayed set"), stale_left, stale_count));
    endtask

    task run_reset_clocks();
      load_case("workload");
      if (case_count == 0)
        return;
      pick_observations(32, 400);
      load_cameras();
      load_tables_for_picks();
      write_spare_landmarks();
      foreach (spare_landmarks[i])
        landmark_known[spare_landmarks[i]] = 1;
      spare_keyframe = unused_keyframe(0);
      keyframe_used[spare_keyframe] = 1;
      for (int w = 0; w < 4; w++) begin
        pose_shadow[4 * spare_keyframe + w] = random_word();
        post_word(pose_address(spare_keyframe, w), pose_shadow[4 * spare_keyframe + w],
                  $sformatf("spare keyframe %0d word %0d", spare_keyframe, w));
      end
      finish_posted();
      foreach (picks[i])
        if (keyframe_of(case_obs[picks[i]]) % 2 == 0)
          bank_picks.push_back(picks[i]);
      set_run(1);
      run_expected = 1;
      pick_cursor  = random_below(picks.size());
      hang_guard   = 1;

      case_slow_fabric_entries();
      for (int n = 0; n < 2; n++) begin
        case_core_clock_fabric_reset(0, n);
        case_core_clock_fabric_reset(1, n);
        case_fabric_clock_core_reset(0, n);
        case_fabric_clock_core_reset(1, n);
      end
      for (int step = 0; step < 8; step++)
        case_table_read_in_reset(step);
      for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
        case_first_cycle(DOMAIN_FABRIC, kind);
        case_first_cycle(DOMAIN_CORE, kind);
      end
      for (int first = DOMAIN_FABRIC; first <= DOMAIN_CORE; first++)
        for (int second = DOMAIN_FABRIC; second <= DOMAIN_CORE; second++)
          for (int edges = 1; edges <= 16; edges++)
            case_reset_in_sequence(first, second, edges);
      for (int n = 0; n < 16; n++)
        case_minimum_reset(n);
      case_clear_out_of_step();

      hang_guard = 0;
      $display("reset_clocks: %0d cases passed, %0d failed", cases_passed, cases_failed);
      check_cameras();
    endtask

    // ========================================================================
    // Run: camera_write
    // ========================================================================

    // A changed camera register, keyframe word or landmark word is written
    // while observations that read it are in flight. Each result must be the
    // one of the old or of the new value, old ones ahead of new ones in FIFO
    // order. The new results are learned from the same observations written
    // again after the change and compared with the model where its case has
    // them.
    localparam int CHANGE_CAMERA   = 0;
    localparam int CHANGE_KEYFRAME = 1;
    localparam int CHANGE_LANDMARK = 2;

    bit          model_changes = 0;
    logic [31:0] new_cameras   [24];
    logic [63:0] new_poses     [512];
    logic [63:0] new_landmarks [512];
    logic [383:0] new_expect   [MAX_OBSERVATIONS];
    bit          new_expect_valid = 0;

    function bit matches_change(int index, int kind, int target);
      logic [63:0] entry = case_obs[index];
      case (kind)
        CHANGE_CAMERA:   return camera_of(entry) == target;
        CHANGE_KEYFRAME: return keyframe_of(entry) == target;
        default:         return landmark_of(entry) == target;
      endcase
    endfunction

    task change_phase(input int kind, input int target, input logic [13:0] address,
                                input logic [63:0] old_value, input logic [63:0] new_value, input string what);
      int     group [$];
      int     fillers [$];
      int     order [$];
      int     s1_id [$];
      real    order_time [$];
      int     count;
      int     write_tag;
      real    write_done;
      int     captured_before;
      bit     seen_new;
      int     new_rows = 0;
      logic [383:0] learned [$];

      // Observations that read the changed value, each with its own indices
      for (int i = 0; i < case_count && group.size() < 40; i++)
        if (matches_change(i, kind, target) && keyframe_used[keyframe_of(case_obs[i])] &&
            landmark_used[landmark_of(case_obs[i])]) begin
          bit repeated = 0;
          foreach (group[j])
            if (case_obs[group[j]][49:32] == case_obs[i][49:32])
              repeated = 1;
          if (!repeated)
            group.push_back(i);
        end
      for (int i = 0; i < case_count && fillers.size() < 20; i++)
        if (!matches_change(i, kind, target) && keyframe_used[keyframe_of(case_obs[i])] &&
            landmark_used[landmark_of(case_obs[i])])
          fillers.push_back(i);
      if (group.size() < 4) begin
        fail($sformatf("%s: only %0d observations read the changed value", what, group.size()));
        return;
      end
      $display("%s: %0d observations read the changed value", what, group.size());

      // Written around the change
      scoreboard.capture_enabled = 1;
      scoreboard.captured_row.delete();
      scoreboard.captured_time.delete();
      forget_fed();
      count = 0;
      foreach (group[i]) begin
        queue_feed(group[i], POLICY_OPTIONAL);
        count++;
        if (i % 2 == 1 && fillers.size() > 0) begin
          queue_feed(fillers.pop_front());
          count++;
        end
      end
      fork
        feed(count);
        begin
          while (fed_id.size() < count / 3)
            @(posedge clk_fabric);
          if (kind == CHANGE_CAMERA) begin
            write_tag = master.post(address, 1'b1, new_value[31:0]);
          end else begin
            void'(master.post(address, 1'b1, new_value[31:0]));
            write_tag = master.post(address | 14'h4, 1'b1, new_value[63:32]);
          end
          master.wait_tag(write_tag);
          check_response(write_tag, EXPECT_OKAY, SIDE_COMPUTE, {what, ": write in traffic"});
          write_done = master.finish_time(write_tag);
        end
      join
      wait_results(2000, what);
      wait_core(300);

      // Outcome of each observation of the group in FIFO order
      foreach (fed_source[i])
        if (matches_change(fed_source[i], kind, target)) begin
          order.push_back(fed_source[i]);
          s1_id.push_back(fed_id[i]);
          order_time.push_back(fed_time[i]);
        end
      captured_before = scoreboard.captured_row.size();
      foreach (s1_id[i])
        scoreboard.set_range(s1_id[i], scoreboard.seen[s1_id[i]], scoreboard.seen[s1_id[i]]);

      // Written again, the new value in place
      forget_fed();
      foreach (order[i])
        queue_feed(order[i], POLICY_CAPTURE);
      feed(order.size());
      begin
        longint start = core_cycle;
        while (scoreboard.captured_row.size() < captured_before + order.size() && core_cycle - start < 3000)
          @(posedge clk_core);
      end
      wait_core(300);
      scoreboard.capture_enabled = 0;

      // New results by observation, from the second pass
      foreach (order[i]) begin
        int found = 0;
        logic [383:0] row = '0;
        for (int c = captured_before; c < scoreboard.captured_row.size(); c++)
          if (scoreboard.captured_row[c][192+177:192+160] == case_expect[order[i]][192+177:192+160]) begin
            found++;
            row = scoreboard.captured_row[c];
          end
        if (found != 1)
          fail($sformatf("%s: observation %0d left %0d times after the change", what, order[i], found));
        if (row == case_expect[order[i]])
          fail($sformatf("%s: observation %0d gives its old result after the change", what, order[i]));
        if (new_expect_valid && found == 1 && row != new_expect[order[i]]) begin
          fail($sformatf("%s: observation %0d after the change differs from the model", what, order[i]));
          scoreboard.report_fields(new_expect[order[i]], row);
        end
        learned.push_back(row);
      end

      // First pass: old or new, old ones first, bounded by the write
      seen_new = 0;
      foreach (order[i]) begin
        int  id      = s1_id[i];
        bit  is_old  = (scoreboard.seen[id] == 1);
        int  found   = 0;
        real arrival = scoreboard.arrival_time[id];
        for (int c = 0; c < captured_before; c++)
          if (scoreboard.captured_row[c] == learned[i]) begin
            found++;
            arrival = scoreboard.captured_time[c];
          end
        if (int'(is_old) + found != 1)
          fail($sformatf("%s: observation %0d left %0d times with the old and %0d with the new value",
                         what, order[i], scoreboard.seen[id], found));
        if (!is_old) begin
          new_rows++;
          seen_new = 1;
          if (arrival < write_done)
            fail($sformatf("%s: observation %0d used the new value before the write completed", what, order[i]));
        end else begin
          if (seen_new)
            fail($sformatf("%s: observation %0d used the old value after an earlier one used the new", what, order[i]));
          if (order_time[i] > write_done)
            fail($sformatf("%s: observation %0d written after the change used the old value", what, order[i]));
        end
      end
      for (int c = 0; c < captured_before; c++) begin
        bit known = 0;
        foreach (learned[i])
          if (scoreboard.captured_row[c] == learned[i])
            known = 1;
        if (!known) begin
          fail($sformatf("%s: result (%s) is neither the old nor the new one", what,
                         scoreboard.indices_text(scoreboard.captured_row[c])));
          for (int i = 0; i < order.size(); i++)
            if (scoreboard.captured_row[c][192+177:192+160] == case_expect[order[i]][192+177:192+160]) begin
              $display("    against the old result:");
              scoreboard.report_fields(case_expect[order[i]], scoreboard.captured_row[c]);
            end
        end
      end
      $display("%s: %0d of %0d observations in flight used the new value", what, new_rows, order.size());

      // Old value back
      if (kind == CHANGE_CAMERA)
        write_register(address, old_value[31:0], EXPECT_OKAY, SIDE_COMPUTE, {what, ": restore"});
      else begin
        post_word(address, old_value, {what, ": restore"});
        finish_posted();
      end
    endtask

    task run_camera_write();
      int          camera_index = -1;
      int          keyframe_word = -1;
      int          landmark = -1;
      logic [31:0] camera_new;
      logic [63:0] pose_new;
      logic [63:0] landmark_new;
      int          keyframe;
      int          counts [512];

      model_changes = case_exists("camera_write");
      if (model_changes) begin
        load_case("camera_write");
        if (case_count == 0)
          return;
        $readmemh("tests/cases/camera_write/cameras_new.hex", new_cameras);
        $readmemh("tests/cases/camera_write/poses_new.hex", new_poses);
        $readmemh("tests/cases/camera_write/landmarks_new.hex", new_landmarks);
      end else begin
        load_case("workload");
        if (case_count == 0)
          return;
      end
      // Changes of the model case, else chosen here
      if (model_changes) begin
        for (int i = 0; i < 24; i++)
          if (new_cameras[i] != case_cameras[i])
            camera_index = i;
        for (int i = 0; i < 512; i++)
          if (new_poses[i] != case_poses[i])
            keyframe_word = i;
        for (int i = 0; i < 512; i++)
          if (new_landmarks[i] != case_landmarks[i])
            landmark = i;
        if (camera_index < 0 || keyframe_word < 0 || landmark < 0)
          fail("camera_write case changes no camera register, keyframe word or landmark");
      end else begin
        camera_index = 6;
        foreach (counts[k])
          counts[k] = 0;
        for (int i = 0; i < case_count; i++)
          counts[keyframe_of(case_obs[i])]++;
        keyframe = 0;
        for (int k = 0; k < 128; k++)
          if (counts[k] > counts[keyframe])
            keyframe = k;
        keyframe_word = 4 * keyframe + 2;
        foreach (counts[l])
          counts[l] = 0;
        for (int i = 0; i < case_count; i++)
          counts[landmark_of(case_obs[i])]++;
        landmark = 0;
        foreach (counts[l])
          if (counts[l] > counts[landmark])
            landmark = l;
      end

      // Tables of the observations that read a changed value, and of fillers
      picks.delete();
      begin
        int camera_count   = 0;
        int keyframe_count = 0;
        int landmark_count = 0;
        int filler_count   = 0;
        for (int i = 0; i < case_count; i++) begin
          logic [63:0] entry = case_obs[i];
          bit          take  = 0;
          if (camera_index >= 0 && camera_of(entry) == camera_index / 6 && camera_count < 48) begin
            camera_count++;
            take = 1;
          end
          if (keyframe_word >= 0 && keyframe_of(entry) == keyframe_word / 4 && keyframe_count < 48) begin
            keyframe_count++;
            take = 1;
          end
          if (landmark >= 0 && landmark_of(entry) == landmark && landmark_count < 48) begin
            landmark_count++;
            take = 1;
          end
          if (!take && filler_count < 24 && camera_of(entry) != camera_index / 6 &&
              keyframe_of(entry) != keyframe_word / 4 && landmark_of(entry) != landmark) begin
            filler_count++;
            take = 1;
          end
          if (take)
            picks.push_back(i);
        end
      end
      load_cameras();
      load_tables_for_picks();
      set_run(1);

      if (camera_index >= 0) begin
        camera_new = model_changes ? new_cameras[camera_index]
                                   : case_cameras[camera_index] + 32'h0140_0140;
        if (model_changes && file_exists("tests/cases/camera_write/expect_camera.hex")) begin
          $readmemh("tests/cases/camera_write/expect_camera.hex", new_expect);
          new_expect_valid = 1;
        end
        change_phase(CHANGE_CAMERA, camera_index / 6, camera_address(camera_index / 6, camera_index % 6),
                     {32'h0, case_cameras[camera_index]}, {32'h0, camera_new}, "camera register write");
        new_expect_valid = 0;
      end

      if (keyframe_word >= 0) begin
        // New translation in both halves of word 2
        pose_new = model_changes ? new_poses[keyframe_word] : case_poses[keyframe_word] + 64'h0000_0040_0100_0000;
        if (model_changes && file_exists("tests/cases/camera_write/expect_keyframe.hex")) begin
          $readmemh("tests/cases/camera_write/expect_keyframe.hex", new_expect);
          new_expect_valid = 1;
        end
        change_phase(CHANGE_KEYFRAME, keyframe_word / 4, pose_address(keyframe_word / 4, keyframe_word % 4),
                     case_poses[keyframe_word], pose_new, "keyframe write");
        new_expect_valid = 0;
      end

      if (landmark >= 0) begin
        landmark_new = model_changes ? new_landmarks[landmark] : case_landmarks[landmark] + 64'h0000_0000_0010_0100;
        if (model_changes && file_exists("tests/cases/camera_write/expect_landmark.hex")) begin
          $readmemh("tests/cases/camera_write/expect_landmark.hex", new_expect);
          new_expect_valid = 1;
        end
        change_phase(CHANGE_LANDMARK, landmark, landmark_address(landmark),
                     case_landmarks[landmark], landmark_new, "landmark write");
        new_expect_valid = 0;
      end

      check_cameras();
      wait_core(100);
      check_obs_done("camera_write");
      if (!model_changes)
        fail("results with the new values are not checked against the model: case camera_write missing");
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    function int total_failures();
      return failures + master.failures + monitor.failures + scoreboard.failures;
    endfunction

    function string reason();
      string text = first_failure;
      real   when = (failures > 0) ? first_time : 1.0e18;
      if (master.failures > 0 && master.first_time < when) begin
        text = {"ahb: ", master.first_failure};
        when = master.first_time;
      end
      if (monitor.failures > 0 && monitor.first_time < when) begin
        text = {"result link: ", monitor.first_failure};
        when = monitor.first_time;
      end
      if (scoreboard.failures > 0 && scoreboard.first_time < when)
        text = {"scoreboard: ", scoreboard.first_failure};
      return text;
    endfunction

    task finish_run(input bit completed);
      if (completed)
        scoreboard.final_check();
      $display("%s: %0d results on the read slots, %0d pairs on one pose bank, closest %0d cycles apart",
               test_name, monitor.phase_checked, monitor.bank_checked, monitor.bank_closest);
      $display("%s: %0d results checked, %0d written entries refused, %0d failures",
               test_name, scoreboard.matched, refused_entries, total_failures());
      if (total_failures() == 0)
        $display("BENCH PASS");
      else begin
        $display("BENCH FAIL %s", reason());
        $error("%s", reason());
      end
      $finish;
    endtask

    task run();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
      if (random_state == 0)
        random_state = 1;
      void'(random_next());
      monitor.random_state = random_state ^ 32'h5555_AAAA;
      master.skew  = 4.0;
      monitor.skew = core_period / 4.0;
      foreach (keyframe_used[k])
        keyframe_used[k] = 0;
      foreach (landmark_used[l])
        landmark_used[l] = 0;

      run_limit_ns = ((test_name == "workload") ? 700.0e3 : (test_name == "reset_clocks") ? 1200.0e3 : 400.0e3) *
                     ((core_period > 7.5) ? core_period / 7.5 : 1.0);
      $display("%s: seed %0d, clk_core %0.3f ns", test_name, seed, core_period);
      power_up_reset();

      case (test_name)
        "workload":     run_workload();
        "latency":      run_latency();
        "banks":        run_banks();
        "backpressure": run_backpressure();
        "lane_offset":  run_lane_offset();
        "formats":      run_formats();
        "ahb":          run_ahb();
        "reset_fabric": run_reset_fabric();
        "reset_core":   run_reset_core();
        "reset_both":   run_reset_both();
        "reset_clocks": run_reset_clocks();
        "camera_write": run_camera_write();
        default:        fail({"unknown test ", test_name});
      endcase

      wait_core(50);
      finish_run(1);
    endtask

  endclass

  bench_procedures procedures = new();

  // A transfer that holds HREADYOUT low while both clocks run fails its case
  // of reset_clocks and is cut by a fabric reset, so that the later cases
  // still run.
  localparam int HANG_CYCLES = 150;

  int hang_cycles = 0;

  always @(posedge clk_fabric) begin
    if (procedures.hang_guard && rst_fabric_n && !core_stopped && ahb_hreadyout === 1'b0)
      hang_cycles++;
    else
      hang_cycles = 0;
    if (hang_cycles == HANG_CYCLES) begin
      procedures.hangs++;
      procedures.fail($sformatf("%s: HREADYOUT low for %0d clk_fabric cycles with both clocks running",
                                procedures.case_title, hang_cycles));
      #1.0;
      rst_fabric_n = 1'b0;
      repeat (5)
        @(posedge clk_fabric);
      #1.0;
      rst_fabric_n = 1'b1;
    end
  end

  // Hung transfers or a run past its time end the run
  initial begin
    forever begin
      #1000.0;
      if (master.hung) begin
        procedures.fail("AHB transfer hangs");
        procedures.finish_run(0);
      end
      if ($realtime > procedures.run_limit_ns) begin
        procedures.fail($sformatf("watchdog: run still going after %0.0f us", procedures.run_limit_ns / 1000.0));
        procedures.finish_run(0);
      end
    end
  end

  initial begin
    #0.1;
    procedures.run();
  end

endmodule
