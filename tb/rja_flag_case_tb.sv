// ============================================================================
// rja_flag_case_tb.sv
// Harness of the flag_spare case, beat by beat
// ============================================================================

`timescale 1ns/1ps

module rja_flag_case_tb;

  `include "rja_harness_dut.svh"

  // ==========================================================================
  // Settings and result link
  // ==========================================================================

  // Keyframes from this number up are fed one at a time
  localparam int SINGLE_KEYFRAMES = 64;

  // Cycles after a lone result before the next entry, two intervals at M = 4
  localparam int SINGLE_GAP = 48;

  localparam int MAX_OBSERVATIONS = 256;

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

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string        case_dir    = "tests/cases/flag_spare";
  string        expect_path = "";
  logic [31:0]  case_cameras   [24];
  logic [63:0]  case_poses     [512];
  logic [63:0]  case_landmarks [512];
  logic [63:0]  case_obs       [MAX_OBSERVATIONS];
  logic [383:0] case_expect    [MAX_OBSERVATIONS];
  logic [31:0]  case_count_word [1];
  int           case_count   = 0;
  int           batch_count  = 0;
  int           single_count = 0;

  // Observation of each set of landmark, keyframe and camera numbers
  int           observation_of [bit [17:0]];

  int           failures = 0;
  int           seen     [MAX_OBSERVATIONS];
  int           results  = 0;
  int           beats_compared = 0;
  int           beats_differ   = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL flag_spare: %s", message);
  endfunction

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case();
    string files [6] = '{"cameras.hex", "poses.hex", "landmarks.hex", "obs.hex", "expect.hex", "count.hex"};

    void'($value$plusargs("case=%s", case_dir));
    if (!$value$plusargs("expect=%s", expect_path))
      expect_path = {case_dir, "/expect.hex"};
    foreach (files[i]) begin
      string path = (files[i] == "expect.hex") ? expect_path : {case_dir, "/", files[i]};
      if (!file_exists(path))
        fail({"vector file missing: ", path});
    end
    if (failures > 0)
      return;

    foreach (case_obs[i]) begin
      case_obs[i]    = '1;
      case_expect[i] = '1;
    end
    $readmemh({case_dir, "/cameras.hex"}, case_cameras);
    $readmemh({case_dir, "/poses.hex"}, case_poses);
    $readmemh({case_dir, "/landmarks.hex"}, case_landmarks);
    $readmemh({case_dir, "/obs.hex"}, case_obs);
    $readmemh(expect_path, case_expect);
    $readmemh({case_dir, "/count.hex"}, case_count_word);
    case_count = int'(case_count_word[0]);

    // An unwritten line keeps its all-ones fill
    if (case_count <= 0 || case_count >= MAX_OBSERVATIONS) begin
      fail($sformatf("count.hex gives %0d observations", case_count));
      case_count = 0;
      return;
    end
    if (case_obs[case_count - 1] === '1 || case_expect[case_count - 1] === '1 ||
        case_obs[case_count] !== '1 || case_expect[case_count] !== '1)
      fail("count.hex does not agree with obs.hex and expect.hex");

    // Observations fed back to back come first, then those fed one at a time
    for (int i = 0; i < case_count; i++) begin
      bit [17:0] indices = case_obs[i][49:32];
      if (keyframe_of(case_obs[i]) < SINGLE_KEYFRAMES) begin
        if (single_count > 0)
          fail($sformatf("observation %0d is fed back to back after one fed alone", i));
        batch_count++;
      end else begin
        single_count++;
      end
      if (observation_of.exists(indices))
        fail($sformatf("observations %0d and %0d share their indices", observation_of[indices], i));
      observation_of[indices] = i;
      if (case_expect[i][192+177:192+160] !== indices)
        fail($sformatf("expected result %0d carries other indices than its entry", i));
      seen[i] = 0;
    end
    $display("flag_spare: %0d observations back to back, %0d one at a time, expected results from %s",
             batch_count, single_count, expect_path);
  endtask

  // ==========================================================================
  // Transfers
  // ==========================================================================

  task automatic expect_okay(input int tag, input string what);
    master.wait_tag(tag);
    if (master.status(tag) != OKAY)
      fail({what, ": not answered OKAY"});
  endtask

  task automatic write_word(input logic [13:0] address, input logic [63:0] word, input string what);
    int low  = master.post(address, 1'b1, word[31:0]);
    int high = master.post(address | 14'h4, 1'b1, word[63:32]);
    expect_okay(low, {what, " low half"});
    expect_okay(high, {what, " high half"});
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] value, input string what);
    expect_okay(master.post(address, 1'b1, value), what);
  endtask

  task automatic read_register(input logic [13:0] address, input string what, output logic [31:0] value);
    int tag = master.post(address, 1'b0, 32'h0);
    expect_okay(tag, what);
    value = master.data(tag);
  endtask

  // Up to four entries as one incrementing burst
  task automatic write_entries(input int first, input int count);
    int low  [4];
    int high [4];
    for (int j = 0; j < count; j++) begin
      logic [63:0] entry = case_obs[first + j];
      low[j]  = master.post(ADDR_FIFO + 14'(8 * j), 1'b1, entry[31:0], 3'd2, (j == 0) ? NONSEQ : SEQ);
      high[j] = master.post(ADDR_FIFO + 14'(8 * j + 4), 1'b1, entry[63:32], 3'd2, SEQ);
    end
    for (int j = 0; j < count; j++) begin
      expect_okay(low[j], $sformatf("FIFO low beat of observation %0d", first + j));
      expect_okay(high[j], $sformatf("FIFO high beat of observation %0d", first + j));
    end
  endtask

  // ==========================================================================
  // Reset and tables
  // ==========================================================================

  task automatic power_up_reset();
    logic [31:0] status;

    @(posedge clk_fabric);
    #1.0;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (2) @(posedge clk_fabric);
    master.checks_enabled = 1;
    repeat (3) @(posedge clk_fabric);
    #1.0;
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    monitor.checks_enabled = 1;

    for (int polls = 0; polls < 40; polls++) begin
      read_register(ADDR_FIFO_STAT, "FIFO_STAT read", status);
      if (!status[16])
        return;
    end
    fail("FIFO_STAT bit 16 stays set after the power-up reset");
  endtask

  // Cameras, and only the table words that the observations read
  task automatic load_tables();
    bit keyframe_loaded [128];
    bit landmark_loaded [512];

    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 6; r++)
        write_register(camera_address(c, r), case_cameras[6 * c + r],
                       $sformatf("camera %0d register %0d", c, r));

    for (int i = 0; i < case_count; i++) begin
      int keyframe = keyframe_of(case_obs[i]);
      int landmark = landmark_of(case_obs[i]);
      if (!keyframe_loaded[keyframe]) begin
        keyframe_loaded[keyframe] = 1;
        for (int w = 0; w < 4; w++)
          write_word(pose_address(keyframe, w), case_poses[4 * keyframe + w],
                     $sformatf("keyframe %0d word %0d", keyframe, w));
      end
      if (!landmark_loaded[landmark]) begin
        landmark_loaded[landmark] = 1;
        write_word(landmark_address(landmark), case_landmarks[landmark], $sformatf("landmark %0d", landmark));
      end
    end
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================

  function automatic string indices_text(logic [191:0] beat1);
    return $sformatf("landmark %0d keyframe %0d camera %0d", beat1[168:160], beat1[175:169], beat1[177:176]);
  endfunction

  function automatic void compare_field(int index, int beat, string name, logic [31:0] expected, logic [31:0] got);
    if (expected !== got)
      fail($sformatf("observation %0d beat %0d: %s expected %0d got %0d", index, beat, name,
                     $signed(expected), $signed(got)));
  endfunction

  function automatic void compare_result(logic [383:0] got);
    string names [18] = '{"Hu1", "Hu2", "Hu3", "Ru1", "Ru2", "Ru3", "Hv1", "Hv2", "Hv3",
                          "Rv1", "Rv2", "Rv3", "Lu1", "Lu2", "Lu3", "Lv1", "Lv2", "Lv3"};
    string flag_names [5] = '{"flag_depth", "flag_weight", "flag_residual", "flag_jacobian", "flag_internal"};
    bit [17:0]    indices = got[192+177:192+160];
    logic [383:0] expected;
    logic [191:0] e0;
    logic [191:0] e1;
    logic [191:0] g0;
    logic [191:0] g1;
    int           index;

    results++;
    if (!observation_of.exists(indices)) begin
      fail($sformatf("result (%s) matches no observation", indices_text(got[383:192])));
      return;
    end
    index = observation_of[indices];
    seen[index]++;
    if (seen[index] > 1) begin
      fail($sformatf("observation %0d (%s) left %0d times", index, indices_text(got[383:192]), seen[index]));
      return;
    end

    expected = case_expect[index];
    e0 = expected[191:0];
    e1 = expected[383:192];
    g0 = got[191:0];
    g1 = got[383:192];
    beats_compared += 2;
    beats_differ   += int'(g0 !== e0) + int'(g1 !== e1);

    for (int i = 0; i < 12; i++)
      compare_field(index, 0, {names[i], " mantissa"}, 32'($signed(e0[16*i +: 16])), 32'($signed(g0[16*i +: 16])));
    for (int i = 0; i < 6; i++)
      compare_field(index, 1, {names[12 + i], " mantissa"}, 32'($signed(e1[16*i +: 16])),
                    32'($signed(g1[16*i +: 16])));
    compare_field(index, 1, "pose exponent", 32'($signed(e1[103:96])), 32'($signed(g1[103:96])));
    compare_field(index, 1, "landmark exponent", 32'($signed(e1[111:104])), 32'($signed(g1[111:104])));
    compare_field(index, 1, "residual u", 32'($signed(e1[127:112])), 32'($signed(g1[127:112])));
    compare_field(index, 1, "residual v", 32'($signed(e1[143:128])), 32'($signed(g1[143:128])));
    compare_field(index, 1, "weight", 32'(e1[159:144]), 32'(g1[159:144]));
    for (int f = 0; f < 5; f++)
      compare_field(index, 1, flag_names[f], 32'(e1[178 + f]), 32'(g1[178 + f]));
    compare_field(index, 1, "bits 191:183", 32'(e1[191:183]), 32'(g1[191:183]));
  endfunction

  always @(posedge clk_core)
    if (pair_valid)
      compare_result(pair_data);

  task automatic wait_results(input int count, input int limit_cycles, input string what);
    longint start = core_cycle;
    while (results < count) begin
      @(posedge clk_core);
      if (core_cycle - start > longint'(limit_cycles)) begin
        fail($sformatf("%s: %0d of %0d results after %0d cycles", what, results, count, limit_cycles));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run();
    logic [31:0] value;
    int          missing = 0;

    load_case();
    if (case_count == 0 || failures > 0) begin
      verdict();
      return;
    end
    master.skew  = 4.0;
    monitor.skew = CORE_PERIOD / 4.0;

    power_up_reset();
    load_tables();

    // Back to back: the whole group waits in the FIFO before run is set
    for (int first = 0; first < batch_count; first += 4)
      write_entries(first, (batch_count - first < 4) ? batch_count - first : 4);
    monitor.phase_check = 1;
    write_register(ADDR_CTRL, 32'h1, "CTRL write");
    wait_results(batch_count, 2000 + 40 * batch_count, "back to back");

    // One at a time, each after the result before has left
    for (int i = batch_count; i < case_count; i++) begin
      write_entries(i, 1);
      wait_results(i + 1, 1000, $sformatf("observation %0d alone", i));
      repeat (SINGLE_GAP) @(posedge clk_core);
    end

    repeat (200) @(posedge clk_core);
    read_register(ADDR_OBS_DONE, "OBS_DONE read", value);
    if (value != 32'(case_count))
      fail($sformatf("OBS_DONE %0d after %0d observations", value, case_count));
    for (int i = 0; i < case_count; i++)
      if (seen[i] == 0) begin
        missing++;
        if (missing <= 10)
          fail($sformatf("observation %0d (%s) never left", i, indices_text(case_expect[i][383:192])));
      end
    verdict();
  endtask

  task automatic verdict();
    int link_failures = master.failures + monitor.failures;
    if (link_failures > 0)
      fail($sformatf("%0d failures of the bus or the result link", link_failures));
    $display("flag_spare: %0d results on the read slots", monitor.phase_checked);
    if (failures == 0)
      $display("flag_spare: %0d observations, %0d beats compared: PASS", case_count, beats_compared);
    else begin
      $display("flag_spare: %0d observations, %0d beats compared, %0d differ: FAIL", case_count,
               beats_compared, beats_differ);
      $error("flag_spare failed");
    end
    $finish;
  endtask

  // The run ends on its own long before this
  initial begin
    #2.0e6;
    fail("watchdog: run still going after 2 ms");
    verdict();
  end

  initial begin
    #0.1;
    run();
  end

endmodule
