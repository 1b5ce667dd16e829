// ============================================================================
// rja_scoreboard.sv
// Expected results as a multiset, with decoded mismatches
// ============================================================================

`timescale 1ns/1ps

module rja_scoreboard (
  input logic         clk,
  input logic         pair_valid,
  input logic [383:0] pair_data,
  input longint       pair_first_cycle,
  input real          pair_time
);

  localparam int ENTRIES = 16384;
  localparam real NEVER  = 1.0e18;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [383:0] row           [ENTRIES];
  int           min_count     [ENTRIES];
  int           max_count     [ENTRIES];
  int           seen          [ENTRIES];
  int           source        [ENTRIES];
  string        case_name     [ENTRIES];
  real          deadline      [ENTRIES];
  longint       arrival_cycle [ENTRIES];
  real          arrival_time  [ENTRIES];
  int           entries = 0;

  int     outstanding = 0;
  longint received    = 0;
  longint matched     = 0;

  // Results that match no entry while capture is on are kept for the test
  bit           capture_enabled = 0;
  logic [383:0] captured_row   [$];
  real          captured_time  [$];

  int     failures      = 0;
  string  first_failure = "";
  real    first_time    = 0.0;
  int     reports       = 0;

  // Broken rules by kind, first failure of a case
  int     late_results      = 0;
  int     discarded_results = 0;
  int     repeated_results  = 0;
  int     unknown_results   = 0;
  string  case_failure      = "";

  function automatic void fail(string message);
    failures++;
    if (failures == 1) begin
      first_failure = message;
      first_time    = $realtime;
    end
    if (case_failure == "")
      case_failure = message;
    if (failures <= 20)
      $display("[%0t] ERROR scoreboard: %s", $time, message);
  endfunction

  function automatic int shortfall(int id);
    return (seen[id] < min_count[id]) ? min_count[id] - seen[id] : 0;
  endfunction

  function automatic int add(logic [383:0] expected, int minimum, int maximum, int index, string name);
    int id = entries;
    if (entries == ENTRIES) begin
      fail("scoreboard full");
      return 0;
    end
    entries++;
    row[id]           = expected;
    min_count[id]     = minimum;
    max_count[id]     = maximum;
    seen[id]          = 0;
    source[id]        = index;
    case_name[id]     = name;
    deadline[id]      = NEVER;
    arrival_cycle[id] = -1;
    arrival_time[id]  = -1.0;
    outstanding += shortfall(id);
    return id;
  endfunction

  function automatic void set_range(int id, int minimum, int maximum);
    outstanding -= shortfall(id);
    min_count[id] = minimum;
    max_count[id] = maximum;
    outstanding += shortfall(id);
    if (seen[id] > maximum)
      fail($sformatf("observation %0d of %s left %0d times, at most %0d allowed",
                     source[id], case_name[id], seen[id], maximum));
  endfunction

  function automatic void set_deadline(int id, real limit);
    deadline[id] = limit;
  endfunction

  // Entries that have not left are made optional and must not leave after limit
  function automatic void close_pending(real limit, int first_id = 0);
    for (int id = first_id; id < entries; id++)
      if (seen[id] < max_count[id]) begin
        set_range(id, (seen[id] < min_count[id]) ? seen[id] : min_count[id], max_count[id]);
        if (deadline[id] > limit)
          deadline[id] = limit;
      end
  endfunction

  // --------------------------------------------------------------------------
  // Fields
  // --------------------------------------------------------------------------

  function automatic int indices_of(logic [383:0] value);
    return int'(value[192+177:192+160]);
  endfunction

  function automatic string indices_text(logic [383:0] value);
    return $sformatf("landmark %0d keyframe %0d camera %0d",
                     value[192+168:192+160], value[192+175:192+169], value[192+177:192+176]);
  endfunction

  function automatic string field_name(int field);
    string names [18] = '{"Hu1", "Hu2", "Hu3", "Ru1", "Ru2", "Ru3", "Hv1", "Hv2", "Hv3",
                          "Rv1", "Rv2", "Rv3", "Lu1", "Lu2", "Lu3", "Lv1", "Lv2", "Lv3"};
    return names[field];
  endfunction

  function automatic int distance(logic [383:0] a, logic [383:0] b);
    return $countones(a ^ b);
  endfunction

  function automatic string residual_text(logic [15:0] value);
    return $sformatf("0x%04h (%0.4f px)", value, real'($signed(value)) / 16.0);
  endfunction

  function automatic void report_fields(logic [383:0] expected, logic [383:0] got);
    logic [191:0] e0 = expected[191:0];
    logic [191:0] e1 = expected[383:192];
    logic [191:0] g0 = got[191:0];
    logic [191:0] g1 = got[383:192];
    string flag_names [5] = '{"flag_depth", "flag_weight", "flag_residual", "flag_jacobian", "flag_internal"};

    for (int i = 0; i < 12; i++)
      if (e0[16*i +: 16] !== g0[16*i +: 16])
        $display("    %-14s mantissa expected %6d got %6d", field_name(i),
                 $signed(e0[16*i +: 16]), $signed(g0[16*i +: 16]));
    for (int i = 0; i < 6; i++)
      if (e1[16*i +: 16] !== g1[16*i +: 16])
        $display("    %-14s mantissa expected %6d got %6d", field_name(12 + i),
                 $signed(e1[16*i +: 16]), $signed(g1[16*i +: 16]));
    if (e1[103:96] !== g1[103:96])
      $display("    %-14s exponent expected %0d got %0d", "pose block", $signed(e1[103:96]), $signed(g1[103:96]));
    if (e1[111:104] !== g1[111:104])
      $display("    %-14s exponent expected %0d got %0d", "landmark block", $signed(e1[111:104]), $signed(g1[111:104]));
    if (e1[127:112] !== g1[127:112])
      $display("    %-14s expected %s got %s", "residual u", residual_text(e1[127:112]), residual_text(g1[127:112]));
    if (e1[143:128] !== g1[143:128])
      $display("    %-14s expected %s got %s", "residual v", residual_text(e1[143:128]), residual_text(g1[143:128]));
    if (e1[159:144] !== g1[159:144])
      $display("    %-14s expected 0x%04h got 0x%04h", "weight", e1[159:144], g1[159:144]);
    if (e1[177:160] !== g1[177:160])
      $display("    %-14s expected %s got %s", "indices", indices_text(expected), indices_text(got));
    for (int i = 0; i < 5; i++)
      if (e1[178 + i] !== g1[178 + i])
        $display("    %-14s expected %b got %b", flag_names[i], e1[178 + i], g1[178 + i]);
    if (e1[191:183] !== g1[191:183])
      $display("    %-14s expected 0x%03h got 0x%03h", "bits 191:183", e1[191:183], g1[191:183]);
  endfunction

  // Closest entry still allowed to leave, preferring the same indices
  function automatic int closest(logic [383:0] value);
    int best       = -1;
    int best_score = 1 << 30;
    for (int id = 0; id < entries; id++) begin
      int score = distance(row[id], value);
      if (indices_of(row[id]) != indices_of(value))
        score += 1000;
      if (seen[id] >= max_count[id])
        score += 2000;
      if (score < best_score) begin
        best       = id;
        best_score = score;
      end
    end
    return best;
  endfunction

  // --------------------------------------------------------------------------
  // Matching
  // --------------------------------------------------------------------------

  function automatic void receive(logic [383:0] value, longint cycle, real moment);
    int choice  = -1;
    int spent   = -1;
    int late    = -1;

    received++;
    for (int id = 0; id < entries; id++)
      if (row[id] === value) begin
        if (seen[id] >= max_count[id])
          spent = id;
        else if (moment > deadline[id])
          late = id;
        else if (choice < 0 || (seen[id] < min_count[id] && seen[choice] >= min_count[choice]))
          choice = id;
      end

    if (choice >= 0) begin
      outstanding -= shortfall(choice);
      seen[choice]++;
      outstanding += shortfall(choice);
      if (arrival_cycle[choice] < 0) begin
        arrival_cycle[choice] = cycle;
        arrival_time[choice]  = moment;
      end
      matched++;
    end else if (late >= 0) begin
      late_results++;
      fail($sformatf("result of observation %0d of %s (%s) left after the reset that discarded it",
                     source[late], case_name[late], indices_text(value)));
    end else if (spent >= 0) begin
      if (max_count[spent] == 0) begin
        discarded_results++;
        fail($sformatf("result of observation %0d of %s (%s) left although it was refused or discarded",
                       source[spent], case_name[spent], indices_text(value)));
      end else begin
        repeated_results++;
        fail($sformatf("result of observation %0d of %s (%s) left more often than it was written",
                       source[spent], case_name[spent], indices_text(value)));
      end
    end else if (capture_enabled) begin
      captured_row.push_back(value);
      captured_time.push_back(moment);
    end else begin
      int near = closest(value);
      unknown_results++;
      fail($sformatf("result (%s) matches no expected observation", indices_text(value)));
      reports++;
      if (reports <= 10) begin
        $display("    got      %096h", value);
        if (near >= 0) begin
          $display("    closest  %096h", row[near]);
          $display("    closest is observation %0d of %s, %0d bits apart, left %0d of %0d times",
                   source[near], case_name[near], distance(row[near], value), seen[near], max_count[near]);
          report_fields(row[near], value);
        end
      end
    end
  endfunction

  always @(posedge clk)
    if (pair_valid)
      receive(pair_data, pair_first_cycle, pair_time);

  // --------------------------------------------------------------------------
  // Final check
  // --------------------------------------------------------------------------

  function automatic void final_check();
    int missing = 0;
    for (int id = 0; id < entries; id++)
      if (seen[id] < min_count[id]) begin
        missing++;
        if (missing <= 10)
          $display("    observation %0d of %s (%s) never left", source[id], case_name[id], indices_text(row[id]));
      end
    if (missing > 0)
      fail($sformatf("%0d expected results never left", missing));
  endfunction

endmodule
