// ============================================================================
// rja_repair_tb.sv
// Harness of the FIFO_STAT clear and compute reset cases
// ============================================================================

`timescale 1ns/1ps

module rja_repair_tb;

  `include "rja_harness_dut.svh"

  assign res_ready = 1'b1;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam logic [1:0] ERROR = 2'd1;

  // Both clocks return to the same phases every 60 ns
  localparam real WINDOW       = 60.0;
  localparam real RESET_LENGTH = 100.0;

  // Compute reset case. Offsets end in .2 and .7 ns, so that no reset
  // meets an edge of either clock.
  localparam int  REFUSAL_TRIALS = 120;
  localparam real REFUSAL_STEP   = 0.5;
  localparam real REFUSAL_FIRST  = 0.2;
  localparam int  STREAM_BEATS   = 8;
  localparam int  LEAD_EDGES     = 4;

  // Table reset case. Offsets before the grant run from 0.15 to 7.45 ns and
  // random instants end in .45 ns, so that no reset meets an edge of either
  // clock.
  localparam int  GRANT_OFFSETS  = 74;
  localparam real GRANT_STEP     = 0.1;
  localparam real GRANT_FIRST    = 0.15;
  localparam int  TRAFFIC_TRIALS = 24;
  localparam int  TRAFFIC_OBS    = 16;
  localparam int  TRAFFIC_WINDOW = 1500;
  localparam int  REQUEST_WINDOW = 16;
  localparam int  WORKLOAD_OBS   = 1000;

  localparam int  CLEAR_POLLS    = 60;

  string case_name = "";
  int    failures  = 0;
  string summary   = "";

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("FAIL %s: %s", case_name, message);
  endfunction

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Own generator, so that a run repeats on any simulator
  int unsigned random_state = 32'h1D87_2F35;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // Bus monitor
  // ==========================================================================

  // Transfers in their data phase
  typedef struct {
    longint      fabric_edge;
    realtime     start;
    logic [13:0] address;
    logic        write;
    bit          done;
    bit          error;
    logic [31:0] rdata;
  } phase_t;

  phase_t phases [$];
  int     phase_open = -1;

  logic        bus_hsel   = 1'b0;
  logic [1:0]  bus_htrans = 2'b00;
  logic [13:0] bus_haddr  = 14'h0;
  logic        bus_hwrite = 1'b0;
  logic        bus_hready = 1'b1;
  logic        bus_hresp  = 1'b0;
  logic [31:0] bus_hrdata = 32'h0;

  // Sampled at the falling edge
  always @(negedge clk_fabric) begin
    bus_hsel   = ahb_hsel;
    bus_htrans = ahb_htrans;
    bus_haddr  = ahb_haddr;
    bus_hwrite = ahb_hwrite;
    bus_hready = ahb_hready;
    bus_hresp  = ahb_hresp;
    bus_hrdata = ahb_hrdata;
  end

  always @(posedge clk_fabric) begin
    phase_t phase;

    if (phase_open >= 0 && bus_hready === 1'b1) begin
      phases[phase_open].done  = 1;
      phases[phase_open].error = bus_hresp === 1'b1;
      phases[phase_open].rdata = bus_hrdata;
      phase_open = -1;
    end
    if (rst_fabric_n === 1'b1 && bus_hready === 1'b1 && bus_hsel === 1'b1 && bus_htrans[1] === 1'b1) begin
      phase.fabric_edge = fabric_cycle;
      phase.start       = $realtime;
      phase.address     = bus_haddr;
      phase.write       = bus_hwrite;
      phase.done        = 0;
      phase.error       = 0;
      phase.rdata       = 'x;
      phases.push_back(phase);
      phase_open = phases.size() - 1;
    end
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================

  function automatic string status_text(logic [1:0] status);
    return (status == OKAY) ? "OKAY" : (status == ERROR) ? "ERROR" : "ABORT";
  endfunction

  task automatic expect_status(input int tag, input logic [1:0] expected, input string what);
    master.wait_tag(tag);
    if (master.status(tag) != expected)
      fail($sformatf("%s: answered %s, not %s", what, status_text(master.status(tag)), status_text(expected)));
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] value, input string what);
    expect_status(master.post(address, 1'b1, value), OKAY, what);
  endtask

  task automatic read_register(input logic [13:0] address, input string what, output logic [31:0] value);
    int tag = master.post(address, 1'b0, 32'h0);
    expect_status(tag, OKAY, what);
    value = master.data(tag);
  endtask

  task automatic write_word(input logic [13:0] address, input logic [63:0] word, input string what);
    int low  = master.post(address, 1'b1, word[31:0]);
    int high = master.post(address | 14'h4, 1'b1, word[63:32]);
    expect_status(low, OKAY, {what, " low half"});
    expect_status(high, OKAY, {what, " high half"});
  endtask

  task automatic read_word(input logic [13:0] address, input string what, output logic [63:0] word);
    int low  = master.post(address, 1'b0, 32'h0);
    int high = master.post(address | 14'h4, 1'b0, 32'h0);
    expect_status(low, OKAY, {what, " low half"});
    expect_status(high, OKAY, {what, " high half"});
    word = {master.data(high), master.data(low)};
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets are asserted before the first clk_core edge, so that the
  // arbiter's own assertion never samples an unknown reset.
  task automatic power_up_reset();
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (2) @(posedge clk_fabric);
    master.checks_enabled = 1;
    repeat (3) @(posedge clk_fabric);
    #1.0;
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    wait_clear("the power-up reset");
  endtask

  task automatic wait_clear(input string what);
    logic [31:0] status;

    for (int polls = 0; polls < CLEAR_POLLS; polls++) begin
      read_register(ADDR_FIFO_STAT, "FIFO_STAT read", status);
      if (!status[16])
        return;
    end
    fail($sformatf("FIFO_STAT bit 16 still set %0d reads after %s", CLEAR_POLLS, what));
  endtask

  // ==========================================================================
  // Overflow bit read right behind its clear
  // ==========================================================================

  // FIFO_STAT write, then a read after gap idle cycles
  task automatic write_then_read(input logic [31:0] written, input int gap, input string what,
                                 output logic [31:0] value);
    int first = phases.size();
    int write = master.post(ADDR_FIFO_STAT, 1'b1, written);
    int read  = master.post(ADDR_FIFO_STAT, 1'b0, 32'h0, 3'd2, NONSEQ, gap);

    expect_status(write, OKAY, {what, ", the write"});
    expect_status(read, OKAY, {what, ", the read"});
    value = master.data(read);
    #1.0;
    if (phases.size() - first != 2)
      fail($sformatf("%s: %0d transfers seen on the bus, not 2", what, phases.size() - first));
    else if (phases[first + 1].fabric_edge - phases[first].fabric_edge != longint'(1 + gap))
      fail($sformatf("%s: the read's data phase started %0d edges after the write's, not %0d", what,
                     phases[first + 1].fabric_edge - phases[first].fabric_edge, 1 + gap));
  endtask

  task automatic set_overflow(input string what);
    logic [31:0] value;

    expect_status(master.post(ADDR_FIFO, 1'b1, 32'hBEEF_0000), ERROR, {"low beat into the full FIFO ", what});
    read_register(ADDR_FIFO_STAT, "FIFO_STAT read", value);
    if (value !== 32'h0000_0100)
      fail($sformatf("FIFO_STAT 0x%08h after the refused low beat %s, not 0x00000100", value, what));
  endtask

  task automatic run_overflow_clear();
    logic [31:0] value;
    logic [31:0] kept;
    logic [31:0] cleared;
    logic [31:0] later;
    int          tags [8];

    power_up_reset();
    read_register(ADDR_FIFO_STAT, "FIFO_STAT read", value);
    if (value !== 32'h0000_0040)
      fail($sformatf("FIFO_STAT 0x%08h after the reset, not 0x00000040", value));

    // 256 entries in INCR8 bursts
    for (int burst = 0; burst < 64; burst++) begin
      for (int beat = 0; beat < 8; beat++)
        tags[beat] = master.post(ADDR_FIFO + 14'(4 * beat), 1'b1, 32'(8 * burst + beat), 3'd2,
                                 (beat == 0) ? NONSEQ : SEQ);
      foreach (tags[beat])
        expect_status(tags[beat], OKAY, $sformatf("FIFO burst %0d beat %0d", burst, beat));
    end
    read_register(ADDR_FIFO_STAT, "FIFO_STAT read", value);
    if (value !== 32'h0000_0000)
      fail($sformatf("FIFO_STAT 0x%08h with 256 entries, not 0x00000000", value));
    set_overflow("");

    // Write of 0
    write_then_read(32'h0000_0000, 0, "write of 0 to FIFO_STAT, read in the next cycle", kept);
    if (kept !== 32'h0000_0100)
      fail($sformatf("read in the cycle after a write of 0: HRDATA 0x%08h, not 0x00000100", kept));

    // Clearing write
    write_then_read(32'h0000_0100, 0, "write of 1 to bit 8, read in the next cycle", cleared);
    if (cleared[8] === 1'b1)
      fail($sformatf("read in the cycle after the clearing write: HRDATA 0x%08h, bit 8 still set", cleared));
    else if (cleared !== 32'h0000_0000)
      fail($sformatf("read in the cycle after the clearing write: HRDATA 0x%08h, not 0x00000000", cleared));
    read_register(ADDR_FIFO_STAT, "FIFO_STAT read", value);
    if (value !== 32'h0000_0000)
      fail($sformatf("FIFO_STAT 0x%08h some cycles after the clear, not 0x00000000", value));

    // Clearing write, idle cycle, read
    set_overflow("a second time");
    write_then_read(32'h0000_0100, 1, "write of 1 to bit 8, read after one idle cycle", later);
    if (later !== 32'h0000_0000)
      fail($sformatf("read one idle cycle after the clearing write: HRDATA 0x%08h, not 0x00000000", later));

    summary = $sformatf({"read right after the clear 0x%08h, after a write of 0 0x%08h, ",
                         "one idle cycle after the clear 0x%08h"}, cleared, kept, later);
  endtask

  // ==========================================================================
  // Compute reset against a stream of FIFO beats
  // ==========================================================================

  int first_error_count [6];

  // A beat belongs to edge En, the nth clk_fabric edge after the reset, at
  // which its data phase starts.
  task automatic reset_during_beats(input int trial, input real offset);
    realtime reset_time;
    realtime lead_edge;
    longint  reset_edge;
    int      first;
    int      tags [STREAM_BEATS];
    int      beat_tag;
    int      read_tag;
    bit      cleared = 0;
    longint  last_set = -1;
    int      first_error = 0;
    bit      beat_seen [3];

    master.wait_idle();
    reset_time = WINDOW * $ceil(($realtime + 150.0) / WINDOW) + offset;
    lead_edge  = FABRIC_PERIOD * $floor((reset_time - FABRIC_PERIOD / 2.0) / FABRIC_PERIOD)
               + FABRIC_PERIOD / 2.0 - LEAD_EDGES * FABRIC_PERIOD;
    #(lead_edge + 1.0 - $realtime);

    // Stream of beats
    first = phases.size();
    for (int beat = 0; beat < STREAM_BEATS; beat++)
      tags[beat] = master.post(ADDR_FIFO | 14'(4 * (beat % 2)), 1'b1, 32'(trial * 16 + beat));

    #(reset_time - $realtime);
    rst_core_n = 1'b0;
    reset_edge = fabric_cycle;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    foreach (tags[beat])
      master.wait_tag(tags[beat]);

    // Beat and FIFO_STAT read pairs until bit 16 falls
    for (int polls = 0; polls < CLEAR_POLLS && !cleared; polls++) begin
      beat_tag = master.post(ADDR_FIFO, 1'b1, 32'h0);
      read_tag = master.post(ADDR_FIFO_STAT, 1'b0, 32'h0);
      master.wait_tag(beat_tag);
      expect_status(read_tag, OKAY, "FIFO_STAT read after the compute reset");
      cleared = !master.data(read_tag)[16];
    end
    if (!cleared)
      fail($sformatf("reset at %.2f ns: FIFO_STAT bit 16 still set %0d reads after the release", reset_time,
                     CLEAR_POLLS));
    #1.0;

    for (int index = first; index < phases.size(); index++)
      if (phases[index].address == ADDR_FIFO_STAT && !phases[index].write && phases[index].rdata[16] === 1'b1)
        last_set = phases[index].fabric_edge;
    if (last_set < 0)
      fail($sformatf("reset at %.2f ns: no FIFO_STAT read saw bit 16 set", reset_time));

    for (int index = first; index < phases.size(); index++) begin
      phase_t phase = phases[index];
      longint after = phase.fabric_edge - reset_edge;

      if (phase.address[13:12] != 2'b11)
        continue;
      if (!phase.done) begin
        fail($sformatf("reset at %.2f ns: beat at E%0d never ended", reset_time, after));
        continue;
      end
      if (after >= 1 && after <= 2)
        beat_seen[after] = 1;
      if (phase.error && after >= 1 && first_error == 0)
        first_error = int'(after);
      if (after <= 0 && phase.error) begin
        fail($sformatf("reset at %.2f ns: beat at 0x%04h before the reset answered ERROR", reset_time, phase.address));
      end else if (after == 3 && !phase.error) begin
        fail($sformatf({"reset at %.2f ns (%.2f ns into the window): beat at 0x%04h ",
                        "whose data phase starts at E3 answered OKAY"}, reset_time, offset, phase.address));
      end else if (after > 3 && phase.fabric_edge < last_set && !phase.error) begin
        fail($sformatf("reset at %.2f ns: beat at 0x%04h at E%0d answered OKAY while bit 16 was set", reset_time,
                       phase.address, after));
      end
    end
    if (!beat_seen[1] || !beat_seen[2])
      fail($sformatf("reset at %.2f ns: the stream left E1 or E2 without a beat", reset_time));
    if (first_error == 1)
      fail($sformatf("reset at %.2f ns: ERROR already at E1", reset_time));

    $display("compute_reset: trial %0d, reset at %.2f ns, %.2f ns into the window: first ERROR at E%0d",
             trial, reset_time, offset, first_error);
    first_error_count[(first_error >= 1 && first_error <= 5) ? first_error : 0]++;
  endtask

  task automatic run_compute_reset();
    power_up_reset();
    for (int trial = 0; trial < REFUSAL_TRIALS; trial++)
      reset_during_beats(trial, REFUSAL_FIRST + REFUSAL_STEP * trial);
    summary = $sformatf({"%0d resets across the %.0f ns window, first ERROR at E2 in %0d, at E3 in %0d, ",
                         "at E4 in %0d, elsewhere in %0d"},
                        REFUSAL_TRIALS, WINDOW, first_error_count[2], first_error_count[3], first_error_count[4],
                        first_error_count[0] + first_error_count[1] + first_error_count[5]);
  endtask

  // ==========================================================================
  // Compute reset against table writes
  // ==========================================================================

  // Table words by bus address
  logic [63:0] shadow [int];

  int resets_done    = 0;
  int outcome_old    = 0;
  int outcome_new    = 0;
  int outcome_alone  = 0;
  int words_checked  = 0;
  int pending_resets = 0;
  int results_left   = 0;

  logic [31:0] case_cameras   [24];
  logic [63:0] case_poses     [512];
  logic [63:0] case_landmarks [512];
  logic [63:0] case_obs       [WORKLOAD_OBS];

  always @(posedge clk_core)
    if (res_valid === 1'b1 && res_ready === 1'b1 && res_last === 1'b1)
      results_left++;

  function automatic int pins_between();
    return dut.u_bank_arbiter.u_pin_assertions.between_edges;
  endfunction

  function automatic logic [63:0] random_word();
    return {next_random(), next_random()};
  endfunction

  task automatic make_known(input logic [13:0] address);
    logic [63:0] word;

    if (shadow.exists(int'(address)))
      return;
    word = random_word();
    write_word(address, word, $sformatf("table word at 0x%04h", address));
    shadow[int'(address)] = word;
  endtask

  // Neighbours in the same bank and the other bank
  function automatic void neighbours_of(input logic [13:0] address, ref logic [13:0] list [$]);
    int step [4];

    if (address[13])
      step = '{-16, -8, 8, 16};
    else
      step = '{-32, -8, 8, 32};
    list.delete();
    foreach (step[i]) begin
      int other = int'(address) + step[i];
      if (other >= int'(address & 14'h3000) && other < int'(address & 14'h3000) + 32'h1000)
        list.push_back(14'(other));
    end
  endfunction

  task automatic prepare_word(input logic [13:0] address, output logic [63:0] written);
    logic [13:0] list [$];

    neighbours_of(address, list);
    make_known(address);
    foreach (list[i])
      make_known(list[i]);
    written = random_word();
    if (written === shadow[int'(address)])
      written = ~written;
  endtask

  // Low halves that the write buffer can hold
  logic [31:0] buffer_lows [$];

  // A high half answered OKAY after a refused low half writes the word with
  // the buffer's low half, so that outcome is allowed too.
  task automatic check_words(input logic [13:0] address, input logic [63:0] written, input logic [1:0] low_status,
                             input logic [1:0] high_status, input string what, output string outcome);
    logic [13:0] list [$];
    logic [63:0] value;
    logic [63:0] old = shadow[int'(address)];
    bit          alone = 0;

    read_word(address, $sformatf("read-back of 0x%04h", address), value);
    words_checked++;
    foreach (buffer_lows[i])
      alone |= value === {written[63:32], buffer_lows[i]};
    outcome = "other";
    if (value === written) begin
      outcome = "new";
      outcome_new++;
    end else if (value === old && high_status != OKAY) begin
      outcome = "old";
      outcome_old++;
    end else if (alone && low_status != OKAY) begin
      outcome = "high half alone";
      outcome_alone++;
    end
    if (outcome == "other")
      fail($sformatf("%s: word at 0x%04h reads 0x%016h after halves answered %s and %s, old 0x%016h, new 0x%016h",
                     what, address, value, status_text(low_status), status_text(high_status), old, written));
    shadow[int'(address)] = value;

    neighbours_of(address, list);
    foreach (list[i]) begin
      read_word(list[i], $sformatf("read-back of 0x%04h", list[i]), value);
      words_checked++;
      if (value !== shadow[int'(list[i])])
        fail($sformatf("%s: word at 0x%04h beside 0x%04h changed from 0x%016h to 0x%016h", what, list[i], address,
                       shadow[int'(list[i])], value));
    end
  endtask

  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    resets_done++;
  endtask

  // Reset offset ns before the host grant edge
  task automatic reset_before_grant(input logic [13:0] address, input real offset);
    logic [63:0] written;
    int          low;
    int          high;
    int          changes_before = pins_between();
    bit          granted = 0;
    string       what = $sformatf("reset %.2f ns before the grant of 0x%04h", offset, address);
    string       outcome;

    prepare_word(address, written);
    low  = master.post(address, 1'b1, written[31:0]);
    high = master.post(address | 14'h4, 1'b1, written[63:32]);
    fork
      begin
        @(posedge dut.u_bank_arbiter.host_grant);
        granted = 1;
      end
      #(2000.0);
    join_any
    disable fork;
    if (!granted) begin
      fail($sformatf("%s: no host grant within 2 us", what));
      master.wait_tag(high);
      return;
    end

    // The grant rose at a clk_core edge and is taken at the next one
    #(CORE_PERIOD - offset);
    if (dut.u_bank_arbiter.host_grant !== 1'b1)
      fail($sformatf("%s: the grant fell before the reset", what));
    pulse_core_reset();
    expect_status(low, OKAY, {what, ", low half"});
    master.wait_tag(high);
    wait_clear(what);
    buffer_lows = '{32'h0, written[31:0]};
    check_words(address, written, master.status(low), master.status(high), what, outcome);
    $display("table_reset: %s: high half %s, word %s, %0d changes of bank port inputs between clk_core edges", what,
             status_text(master.status(high)), outcome, pins_between() - changes_before);
  endtask

  task automatic load_traffic();
    string files [4] = '{"cameras.hex", "poses.hex", "landmarks.hex", "obs.hex"};

    foreach (files[i])
      if (!file_exists({"tests/cases/workload/", files[i]}))
        fail({"vector file missing: tests/cases/workload/", files[i]});
    if (failures > 0)
      return;
    $readmemh("tests/cases/workload/cameras.hex", case_cameras);
    $readmemh("tests/cases/workload/poses.hex", case_poses);
    $readmemh("tests/cases/workload/landmarks.hex", case_landmarks);
    $readmemh("tests/cases/workload/obs.hex", case_obs);

    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 6; r++)
        write_register(camera_address(c, r), case_cameras[6 * c + r], $sformatf("camera %0d register %0d", c, r));
    for (int i = 0; i < TRAFFIC_OBS; i++) begin
      int keyframe = keyframe_of(case_obs[i]);
      int landmark = landmark_of(case_obs[i]);
      for (int w = 0; w < 4; w++)
        if (!shadow.exists(int'(pose_address(keyframe, w)))) begin
          write_word(pose_address(keyframe, w), case_poses[4 * keyframe + w],
                     $sformatf("keyframe %0d word %0d", keyframe, w));
          shadow[int'(pose_address(keyframe, w))] = case_poses[4 * keyframe + w];
        end
      if (!shadow.exists(int'(landmark_address(landmark)))) begin
        write_word(landmark_address(landmark), case_landmarks[landmark], $sformatf("landmark %0d", landmark));
        shadow[int'(landmark_address(landmark))] = case_landmarks[landmark];
      end
    end
  endtask

  // Reset at a random instant in traffic, counted in odd trials from the
  // rise of the first table request
  task automatic reset_in_traffic(input int trial);
    logic [13:0] address [2];
    logic [63:0] written [2];
    int          tags [$];
    int          low [2];
    int          high [2];
    int          pick = int'(next_random() % TRAFFIC_OBS);
    real         delay = real'(next_random() % TRAFFIC_WINDOW) + 0.45;
    int          changes_before = pins_between();
    bit          pending;
    string       what;
    string       outcome [2];

    address[0] = pose_address(keyframe_of(case_obs[pick]), int'(next_random() % 4));
    address[1] = landmark_address(landmark_of(case_obs[(pick + 5) % TRAFFIC_OBS]));
    foreach (address[i])
      prepare_word(address[i], written[i]);
    write_register(ADDR_CTRL, 32'h1, "CTRL write");

    // Bursts, a table write after each of the first two
    for (int first = 0; first < TRAFFIC_OBS; first += 4) begin
      for (int j = 0; j < 4; j++) begin
        tags.push_back(master.post(ADDR_FIFO + 14'(8 * j), 1'b1, case_obs[first + j][31:0], 3'd2,
                                   (j == 0) ? NONSEQ : SEQ));
        tags.push_back(master.post(ADDR_FIFO + 14'(8 * j + 4), 1'b1, case_obs[first + j][63:32], 3'd2, SEQ));
      end
      if (first / 4 < 2) begin
        low[first / 4]  = master.post(address[first / 4], 1'b1, written[first / 4][31:0]);
        high[first / 4] = master.post(address[first / 4] | 14'h4, 1'b1, written[first / 4][63:32]);
      end
    end

    if (trial % 2 == 1) begin
      fork
        @(posedge dut.u_bank_arbiter.host_req);
        #(4000.0);
      join_any
      disable fork;
      delay = real'(next_random() % REQUEST_WINDOW) + 0.45;
    end
    #(delay);
    what = $sformatf("reset at %.2f ns, %.2f ns into traffic %0d", $realtime, delay, trial);
    pending = dut.u_bank_arbiter.host_req === 1'b1;
    pending_resets += int'(pending);
    pulse_core_reset();
    foreach (tags[i])
      master.wait_tag(tags[i]);
    foreach (high[i]) begin
      master.wait_tag(low[i]);
      master.wait_tag(high[i]);
    end
    wait_clear(what);
    buffer_lows = '{32'h0};
    foreach (low[i])
      if (master.status(low[i]) == OKAY)
        buffer_lows.push_back(written[i][31:0]);
    foreach (address[i])
      check_words(address[i], written[i], master.status(low[i]), master.status(high[i]), what, outcome[i]);
    $display("table_reset: %s%s: words %s and %s, %0d changes of bank port inputs between clk_core edges", what,
             pending ? ", host request pending" : "", outcome[0], outcome[1], pins_between() - changes_before);
  endtask

  task automatic run_table_reset();
    int results_before;

    power_up_reset();
    for (int trial = 0; trial < GRANT_OFFSETS; trial++) begin
      real offset = GRANT_FIRST + GRANT_STEP * trial;
      reset_before_grant(landmark_address(40 + 3 * trial), offset);
      reset_before_grant(pose_address(10 + trial, trial % 4), offset);
    end

    load_traffic();
    results_before = results_left;
    if (failures == 0)
      for (int trial = 0; trial < TRAFFIC_TRIALS; trial++)
        reset_in_traffic(trial);
    if (failures == 0 && results_left == results_before)
      fail("no result left during the traffic, so no lane fetched");

    summary = $sformatf({"%0d resets (%0d offsets before a host grant on both tables, %0d in traffic with %0d ",
                         "results, %0d of them with a host request pending), addressed word old in %0d, new in %0d ",
                         "and its high half alone in %0d, %0d words read back"},
                        resets_done, GRANT_OFFSETS, TRAFFIC_TRIALS, results_left - results_before, pending_resets,
                        outcome_old, outcome_new, outcome_alone, words_checked);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic verdict();
    int at_edges = dut.u_bank_arbiter.u_pin_assertions.at_edges;

    if (master.failures > 0)
      fail($sformatf("%0d failures of the bus protocol", master.failures));
    if (case_name == "table_reset") begin
      summary = $sformatf("%s, bank port inputs changed %0d times at clk_core edges and %0d times between them",
                          summary, at_edges, pins_between());
      if (pins_between() > 0)
        fail($sformatf("bank port inputs changed %0d times between clk_core edges", pins_between()));
      if (at_edges == 0)
        fail("the bank port checker saw no change at all");
    end
    if (failures == 0)
      $display("%s: %s: PASS", case_name, summary);
    else begin
      $display("%s: %s, %0d failures: FAIL", case_name, summary, failures);
      $error("%s failed", case_name);
    end
    $finish;
  endtask

  initial begin
    #2.0e6;
    fail("watchdog: run still going after 2 ms");
    verdict();
  end

  initial begin
    #0.1;
    void'($value$plusargs("case=%s", case_name));
    case (case_name)
      "overflow_clear": run_overflow_clear();
      "compute_reset":  run_compute_reset();
      "table_reset":    run_table_reset();
      default: begin
        $display("FAIL repair: no case named '%s'", case_name);
        $finish;
      end
    endcase
    verdict();
  end

endmodule
