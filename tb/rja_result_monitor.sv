// ============================================================================
// rja_result_monitor.sv
// Result link driver and protocol checker
// ============================================================================

`timescale 1ns/1ps

module rja_result_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       core_cycle,
  input  logic         res_valid,
  input  logic         res_last,
  input  logic [191:0] res_data,
  output logic         res_ready,
  output logic         pair_valid,
  output logic [383:0] pair_data,
  output longint       pair_first_cycle,
  output real          pair_time
);

  // --------------------------------------------------------------------------
  // Settings and figures
  // --------------------------------------------------------------------------

  localparam int READY_HIGH     = 0;
  localparam int READY_RANDOM   = 1;
  localparam int READY_LOW      = 2;
  localparam int READY_COUNT    = 3;

  real         skew           = 1.875;
  bit          checks_enabled = 0;
  int          ready_mode     = READY_HIGH;
  int unsigned random_state   = 32'h1234_5678;
  int          longest_low    = 0;
  int          open_beats     = 0;

  int     failures      = 0;
  string  first_failure = "";
  real    first_time    = 0.0;
  string  case_failure  = "";

  longint beats           = 0;
  longint pairs           = 0;
  longint pairs_since     = 0;
  longint first_beat      = -1;
  longint last_beat       = -1;
  int     partial_dropped = 0;

  // --------------------------------------------------------------------------
  // Result timing
  // --------------------------------------------------------------------------

  // The multiplier count is not visible at the pins, so it is stated here.
  // The latency is the fetch lead, the schedule's latency and the two cycles
  // of the output queue.
  localparam int LANE_MULTIPLIERS = 4;
  localparam int INTERVAL         = (96 + LANE_MULTIPLIERS - 1) / LANE_MULTIPLIERS;
  localparam int SLOT_SPACING     = INTERVAL / 2;
  localparam int SCHEDULE_LATENCY [3] = '{54, 53, 52};
  localparam int LATENCY          = 10 + SCHEDULE_LATENCY[LANE_MULTIPLIERS - 4] + 2;
  localparam int POSE_WORDS       = 4;
  localparam int QUIET_CYCLES     = 96;

  bit     phase_check    = 0;
  longint read_phase     = -1;
  longint quiet_since    = 0;
  longint bank_first     [2] = '{-1, -1};
  int     bank_keyframe  [2] = '{0, 0};
  longint phase_checked  = 0;
  longint bank_checked   = 0;
  longint bank_closest   = -1;

  function automatic void clear_timing();
    read_phase    = -1;
    bank_first[0] = -1;
    bank_first[1] = -1;
  endfunction

  function automatic longint slot_phase(longint first_cycle);
    return (first_cycle - LATENCY) % SLOT_SPACING;
  endfunction

  // Every fetch holds its pose bank for POSE_WORDS cycles and the result
  // follows its fetch by a fixed time unless the lane stalls, so two results
  // on one bank leave at least POSE_WORDS cycles apart. Without a stall since
  // the compute reset, the read slots keep the phase they had after it.
  function automatic void check_timing(longint first_cycle, logic [191:0] beat1);
    int     keyframe = int'(beat1[175:169]);
    int     bank     = keyframe % 2;
    longint gap;

    if (first_cycle - quiet_since < QUIET_CYCLES) begin
      bank_first[bank] = -1;
      return;
    end

    if (bank_first[bank] >= 0) begin
      gap = first_cycle - bank_first[bank];
      bank_checked++;
      if (bank_closest < 0 || gap < bank_closest)
        bank_closest = gap;
      if (gap < POSE_WORDS)
        fail($sformatf("results of keyframes %0d and %0d on pose bank %0d left %0d cycles apart, under the %0d cycles of a pose fetch",
                       bank_keyframe[bank], keyframe, bank, gap, POSE_WORDS));
    end
    bank_first[bank]    = first_cycle;
    bank_keyframe[bank] = keyframe;

    if (phase_check) begin
      phase_checked++;
      if (read_phase < 0)
        read_phase = slot_phase(first_cycle);
      else if (slot_phase(first_cycle) != read_phase)
        fail($sformatf("first beat of keyframe %0d at cycle %0d is not %0d cycles after a read slot (slots at %0d modulo %0d)",
                       keyframe, first_cycle, LATENCY, read_phase, SLOT_SPACING));
    end
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures == 1) begin
      first_failure = message;
      first_time    = $realtime;
    end
    if (case_failure == "")
      case_failure = message;
    if (failures <= 20)
      $display("[%0t] ERROR result link: %s", $time, message);
  endfunction

  function automatic void clear_window();
    first_beat  = -1;
    last_beat   = -1;
    pairs_since = 0;
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // --------------------------------------------------------------------------
  // Ready pattern
  // --------------------------------------------------------------------------

  // Random stretches mix long stalls that fill the output queue with short
  // openings of one or two results, so that both lanes finish against a
  // nearly full queue. A counted opening lets exactly open_beats beats pass.
  int stretch_left = 0;
  bit stretch_high = 1;

  initial begin
    res_ready = 1'b1;
    forever begin
      @(posedge clk);
      #(skew);
      case (ready_mode)
        READY_HIGH:  res_ready = 1'b1;
        READY_LOW:   res_ready = 1'b0;
        READY_COUNT: res_ready = open_beats > 0;
        default: begin
          if (stretch_left == 0) begin
            stretch_high = !stretch_high;
            if (stretch_high) begin
              case (random_next() % 4)
                0:       stretch_left = 2;
                1:       stretch_left = 1 + int'(random_next() % 4);
                2:       stretch_left = 4 + int'(random_next() % 24);
                default: stretch_left = 20 + int'(random_next() % 80);
              endcase
            end else begin
              case (random_next() % 4)
                0:       stretch_left = 1 + int'(random_next() % 3);
                1:       stretch_left = 8 + int'(random_next() % 40);
                default: stretch_left = 60 + int'(random_next() % 340);
              endcase
              if (stretch_left > longest_low)
                longest_low = stretch_left;
            end
          end
          stretch_left--;
          res_ready = stretch_high;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Sampling and checks
  // --------------------------------------------------------------------------

  logic         sample_valid = 1'b0;
  logic         sample_last  = 1'b0;
  logic [191:0] sample_data  = '0;
  logic         sample_ready = 1'b1;
  logic         sample_rst_n = 1'b1;

  always @(negedge clk) begin
    sample_valid = res_valid;
    sample_last  = res_last;
    sample_data  = res_data;
    sample_ready = res_ready;
    sample_rst_n = rst_n;
  end

  logic         hold_pending   = 0;
  logic         hold_last;
  logic [191:0] hold_data;
  logic         follow_pending = 0;
  logic         have_beat0     = 0;
  logic [191:0] beat0;
  longint       beat0_cycle;

  initial pair_valid = 1'b0;

  always @(posedge clk) begin
    pair_valid <= 1'b0;
    if (!checks_enabled || !sample_rst_n || !rst_n || !sample_ready)
      quiet_since = core_cycle;
    if (!sample_rst_n || !rst_n)
      clear_timing();
    if (!checks_enabled) begin
      hold_pending   = 0;
      follow_pending = 0;
      have_beat0     = 0;
    end else if (!sample_rst_n || !rst_n) begin
      if (!sample_rst_n && sample_valid !== 1'b0)
        fail("res_valid not low during the compute reset");
      if (have_beat0)
        partial_dropped++;
      hold_pending   = 0;
      follow_pending = 0;
      have_beat0     = 0;
    end else begin
      if ($isunknown(sample_valid))
        fail("res_valid unknown");

      if (hold_pending) begin
        if (sample_valid !== 1'b1)
          fail("res_valid fell before its beat was taken");
        else if (sample_data !== hold_data || sample_last !== hold_last)
          fail("res_data or res_last changed while res_ready was low");
      end
      if (follow_pending && (sample_valid !== 1'b1 || sample_last !== 1'b1))
        fail("beat 1 not presented in the cycle after beat 0");

      follow_pending = 0;
      hold_pending   = sample_valid && !sample_ready;
      hold_data      = sample_data;
      hold_last      = sample_last;

      if (sample_valid && sample_ready) begin
        beats++;
        if (open_beats > 0)
          open_beats--;
        if (first_beat < 0)
          first_beat = core_cycle;
        last_beat = core_cycle;
        if (!have_beat0) begin
          if (sample_last)
            fail("beat with res_last high where beat 0 was due");
          else begin
            beat0          = sample_data;
            beat0_cycle    = core_cycle;
            have_beat0     = 1;
            follow_pending = 1;
          end
        end else begin
          if (!sample_last) begin
            fail("beat with res_last low where beat 1 was due");
            beat0          = sample_data;
            beat0_cycle    = core_cycle;
            follow_pending = 1;
          end else begin
            pairs++;
            pairs_since++;
            pair_valid       <= 1'b1;
            pair_data        <= {sample_data, beat0};
            pair_first_cycle <= beat0_cycle;
            pair_time        <= $realtime;
            have_beat0 = 0;
            check_timing(beat0_cycle, sample_data);
          end
        end
      end
    end
  end

endmodule
