// ============================================================================
// rja_gating_assertions.sv
// White-box checks of the clock gates of release 1.3
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Clause counts
// ============================================================================

package rja_gating_pkg;

  localparam int REPORT_LIMIT = 5;

  // Clauses of the summary
  localparam int CLAUSES = 14;
  localparam string CLAUSE [CLAUSES] = '{
    "R20 stall",
    "R20 stages",
    "R21 gates",
    "R21 cameras",
    "R22",
    "R23 idle",
    "bank pairs",
    "bank output",
    "bank cameras",
    "bank dispatcher",
    "bank host port",
    "bank table rows",
    "bank FIFO rows",
    "bank observation count"
  };

  // State of each lane for the coming edge
  bit lane_idle   [2];
  bit lane_unlive [2];

  int evaluated [string];
  int loaded    [string];
  int failed    [string];

  function automatic void evaluate(input string clause);
    if (evaluated.exists(clause))
      evaluated[clause]++;
    else
      evaluated[clause] = 1;
  endfunction

  function automatic void count_load(input string clause);
    if (loaded.exists(clause))
      loaded[clause]++;
    else
      loaded[clause] = 1;
  endfunction

  function automatic int count_of(ref int counts [string], input string clause);
    return counts.exists(clause) ? counts[clause] : 0;
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void fail(input string clause, input string where, input string text);
    if (failed.exists(clause))
      failed[clause]++;
    else
      failed[clause] = 1;
    if (failed[clause] <= REPORT_LIMIT)
      $error("gating %s at %0.1f ns: %s: %s", clause, $realtime, where, text);
  endfunction

endpackage

// ============================================================================
// Summary
// ============================================================================

module rja_gating_summary;

  import rja_gating_pkg::*;

  // Banks also count their loads
  final begin
    for (int c = 0; c < CLAUSES; c++) begin
      if (CLAUSE[c].substr(0, 3) == "bank")
        $display("gating %s: %0d evaluations, %0d loads, %0d failures", CLAUSE[c],
                 count_of(evaluated, CLAUSE[c]), count_of(loaded, CLAUSE[c]), count_of(failed, CLAUSE[c]));
      else
        $display("gating %s: %0d evaluations, %0d failures", CLAUSE[c],
                 count_of(evaluated, CLAUSE[c]), count_of(failed, CLAUSE[c]));
    end
  end

endmodule

// ============================================================================
// Gated banks
// ============================================================================

// Inputs are sampled as they stood before the clk_core edge, and the outcome
// is read at the falling edge, once the gated clock and the registers have
// settled. A bank with a reset is judged only out of the compute reset,
// whose edges belong to R21.
module rja_gating_bank
  import rja_gating_pkg::*;
#(
  parameter string KIND   = "bank",
  parameter int    BITS   = 1,
  parameter bit    KEEPS  = 1'b0,
  parameter bit    RESETS = 1'b0
) (
  input logic            clk,
  input logic            rst_n,
  input logic            gated_clk,
  input logic            load,
  input logic [BITS-1:0] value,
  input logic [BITS-1:0] next_value
);

  logic            load_seen;
  logic            reset_seen;
  logic [BITS-1:0] value_seen;
  logic [BITS-1:0] next_seen;
  bit              pending    = 1'b0;
  realtime         edge_time  = -1.0;
  realtime         gated_time = -2.0;

  always @(posedge clk) begin
    load_seen  = load;
    reset_seen = rst_n;
    value_seen = value;
    next_seen  = next_value;
    edge_time  = $realtime;
    pending    = 1'b1;
  end

  always @(posedge gated_clk) begin
    gated_time = $realtime;
  end

  always @(negedge clk) begin
    if (pending) begin
      bit    opened;
      string where;
      pending = 1'b0;
      opened  = gated_time == edge_time;
      where   = $sformatf("%m");

      if (!$isunknown(load_seen) && !(RESETS && (reset_seen !== 1'b1 || rst_n !== 1'b1))) begin
        evaluate(KIND);
        if (load_seen)
          count_load(KIND);
        if (opened && !load_seen)
          fail(KIND, where, "gate opened in a cycle without a load");
        if (!opened && load_seen)
          fail(KIND, where, "gate stayed shut in a cycle with a load");
        if (!load_seen && value !== value_seen)
          fail(KIND, where, $sformatf("changed from %h to %h without a load", value_seen, value));
        if (load_seen && value !== next_seen)
          fail(KIND, where, $sformatf("loaded %h where %h was due", value, next_seen));
      end

      if (KEEPS && reset_seen === 1'b0 && !$isunknown(value_seen)) begin
        evaluate("R21 cameras");
        if (opened)
          fail("R21 cameras", where, "gate opened during the compute reset");
        if (value !== value_seen)
          fail("R21 cameras", where, $sformatf("changed from %h to %h during the compute reset", value_seen, value));
      end
    end
  end

endmodule

// Queue pairs, output register and observation count, on the checker's
// own pointers
module rja_gating_output_queue
  import rja_pkg::*;
(
  input logic                                  clk,
  input logic                                  rst_n,
  input logic [1:0]                            res_push,
  input logic [1:0][BEAT_BITS-1:0]             res_beat0,
  input logic [1:0][BEAT_BITS-1:0]             res_beat1,
  input logic                                  res_valid,
  input logic                                  res_ready,
  input logic                                  res_last,
  input logic [QUEUE_BEATS-1:0][BEAT_BITS-1:0] slot,
  input logic [BEAT_BITS-1:0]                  res_data,
  input logic [31:0]                           obs_done
);

  localparam int PAIRS = QUEUE_BEATS / 2;

  logic [1:0] pair_pointer;
  logic [1:0] second_pair;
  logic [2:0] read_pointer;
  logic [3:0] waiting;
  logic [2:0] pushes;
  logic       output_load;

  assign pushes      = {2'b0, res_push[0]} + {2'b0, res_push[1]};
  assign second_pair = res_push[0] ? pair_pointer + 2'd1 : pair_pointer;
  assign output_load = (waiting != 4'd0) & (~res_valid | res_ready);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_pointer <= '0;
      read_pointer <= '0;
      waiting      <= '0;
    end else begin
      pair_pointer <= pair_pointer + pushes[1:0];
      read_pointer <= read_pointer + {2'b0, output_load};
      waiting      <= waiting + {pushes, 1'b0} - {3'b0, output_load};
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_check
    logic                   from_lane0;
    logic                   from_lane1;
    logic [2*BEAT_BITS-1:0] pushed;

    assign from_lane0 = res_push[0] & (pair_pointer == 2'(p));
    assign from_lane1 = res_push[1] & (second_pair == 2'(p));
    assign pushed     = from_lane0 ? {res_beat1[0], res_beat0[0]} : {res_beat1[1], res_beat0[1]};

    rja_gating_bank #(
      .KIND ("bank pairs"),
      .BITS (2 * BEAT_BITS)
    ) u_pair (
      .clk        (clk),
      .rst_n      (rst_n),
      .gated_clk  (g_pair[p].u_gate.gated_clk),
      .load       (from_lane0 | from_lane1),
      .value      ({slot[2*p+1], slot[2*p]}),
      .next_value (pushed)
    );
  end

  rja_gating_bank #(
    .KIND ("bank output"),
    .BITS (BEAT_BITS)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .gated_clk  (u_gate_output.gated_clk),
    .load       (output_load),
    .value      (res_data),
    .next_value (slot[read_pointer])
  );

  rja_gating_bank #(
    .KIND   ("bank observation count"),
    .BITS   (32),
    .RESETS (1'b1)
  ) u_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .gated_clk  (u_gate_obs_done.gated_clk),
    .load       (res_valid & res_ready & res_last),
    .value      (obs_done),
    .next_value (obs_done + 32'd1)
  );

endmodule

// Camera fields. Codes 5 to 7 all write the minimum depth.
module rja_gating_cameras
  import rja_pkg::*;
(
  input logic                             clk,
  input logic                             rst_n,
  input logic                             write,
  input logic [1:0]                       index,
  input logic [2:0]                       field,
  input logic [31:0]                      wdata,
  input logic [CAMERAS-1:0][CAM_BITS-1:0] camera
);

  localparam int FIELDS = 6;
  localparam int BASE [FIELDS] = '{CAM_FX, CAM_CX, CAM_K1, CAM_P1, CAM_RSCALE, CAM_MINDEPTH};
  localparam int SIZE [FIELDS] = '{32,     32,     32,     32,     18,         19};

  for (genvar c = 0; c < CAMERAS; c++) begin : g_camera_check
    for (genvar f = 0; f < FIELDS; f++) begin : g_field_check
      logic            hit;
      logic [31:0]     formatted;

      assign hit       = (f == FIELDS - 1) ? (field >= 3'(f)) : (field == 3'(f));
      assign formatted = (f == 4) ? {14'd0, wdata[31], wdata[16:0]} : wdata;

      rja_gating_bank #(
        .KIND  ("bank cameras"),
        .BITS  (SIZE[f]),
        .KEEPS (1'b1)
      ) u_field (
        .clk        (clk),
        .rst_n      (rst_n),
        .gated_clk  (g_camera[c].g_field[f].u_gate.gated_clk),
        .load       (write & (index == 2'(c)) & hit),
        .value      (camera[c][BASE[f] +: SIZE[f]]),
        .next_value (formatted[SIZE[f]-1:0])
      );
    end
  end

endmodule

// Dispatcher entry and dispatch registers, two and three edges after a pop
module rja_gating_dispatcher
  import rja_pkg::*;
(
  input logic                             clk,
  input logic                             rst_n,
  input logic                             pop,
  input logic [OBS_BITS-1:0]              fifo_q,
  input logic [OBS_BITS-1:0]              obs,
  input logic [CAMERAS-1:0][CAM_BITS-1:0] camera,
  input logic [OBS_BITS-1:0]              disp_obs,
  input logic [CAM_BITS-1:0]              disp_cam
);

  logic [2:0] popped;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped <= '0;
    end else begin
      popped <= {popped[1:0], pop};
    end
  end

  rja_gating_bank #(
    .KIND ("bank dispatcher"),
    .BITS (OBS_BITS)
  ) u_obs (
    .clk        (clk),
    .rst_n      (rst_n),
    .gated_clk  (u_gate_obs.gated_clk),
    .load       (popped[1]),
    .value      (obs),
    .next_value (fifo_q)
  );

  rja_gating_bank #(
    .KIND ("bank dispatcher"),
    .BITS (OBS_BITS + CAM_BITS)
  ) u_dispatch (
    .clk        (clk),
    .rst_n      (rst_n),
    .gated_clk  (u_gate_dispatch.gated_clk),
    .load       (popped[2]),
    .value      ({disp_cam, disp_obs}),
    .next_value ({camera[obs[OBS_CAMERA +: 2]], obs})
  );

endmodule

// Host port request and response words
module rja_gating_host_port (
  input logic        clk,
  input logic        rst_n,
  input logic        request_take,
  input logic [76:0] request,
  input logic [76:0] request_words,
  input logic        response_take,
  input logic [63:0] response,
  input logic [63:0] rsp_rdata
);

  rja_gating_bank #(
    .KIND ("bank host port"),
    .BITS (77)
  ) u_request (
    .clk        (clk),
    .rst_n      (rst_n),
    .gated_clk  (u_gate_request.gated_clk),
    .load       (request_take),
    .value      (request_words),
    .next_value (request)
  );

  rja_gating_bank #(
    .KIND ("bank host port"),
    .BITS (64)
  ) u_response (
    .clk        (clk),
    .rst_n      (rst_n),
    .gated_clk  (u_gate_response.gated_clk),
    .load       (response_take),
    .value      (rsp_rdata),
    .next_value (response)
  );

endmodule

// Macro capture row
module rja_gating_capture_row #(
  parameter string KIND = "bank table rows",
  parameter int    BITS = 64
) (
  input logic            clk,
  input logic            rst_n,
  input logic            read,
  input logic [BITS-1:0] dout,
  input logic [BITS-1:0] q
);

  logic read_seen;

  always @(posedge clk) begin
    read_seen <= read;
  end

  rja_gating_bank #(
    .KIND (KIND),
    .BITS (BITS)
  ) u_row (
    .clk        (clk),
    .rst_n      (rst_n),
    .gated_clk  (u_gate_capture.gated_clk),
    .load       (read_seen),
    .value      (q),
    .next_value (dout)
  );

endmodule

// ============================================================================
// Every gate
// ============================================================================

// Bound into every gate and sorted by its instance path, so a gate that is
// renamed changes its class. The sequencer gates, the record pointer gates
// and the observation count gate must pass the compute reset. The decode gates of a sequencer and the
// flag collectors may run from the dispatcher's answer to one edge past the
// last live bit, and every other lane gate but those of the slot counters,
// the live bits and the fetch only while a live bit is set.
module rja_gating_gate
  import rja_gating_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic gated_clk
);

  string   where;
  int      lane          = -1;
  bit      resets        = 1'b0;
  bit      runs          = 1'b0;
  bit      decodes       = 1'b0;
  bit      reset_pending = 1'b0;
  bit      idle_pending  = 1'b0;
  realtime edge_time     = -1.0;
  realtime gated_time    = -2.0;

  initial begin
    where = $sformatf("%m");
    if (contains(where, ".u_lane0."))
      lane = 0;
    else if (contains(where, ".u_lane1."))
      lane = 1;
    resets  = (lane >= 0 && (contains(where, ".u_sequencer.") || contains(where, ".u_fetch.u_gate_pointer."))) ||
              contains(where, ".u_output_queue.u_gate_obs_done.");
    runs    = contains(where, ".u_sequencer.u_gate_local.") || contains(where, ".u_gate_slot.") ||
              contains(where, ".u_fetch.");
    decodes = contains(where, ".u_sequencer.") || contains(where, ".u_flags.");
  end

  always @(posedge clk) begin
    edge_time     = $realtime;
    reset_pending = resets && rst_n === 1'b0;
    idle_pending  = lane >= 0 && !runs && (decodes ? lane_idle[lane] : lane_unlive[lane]);
  end

  always @(posedge gated_clk) begin
    gated_time = $realtime;
  end

  always @(negedge clk) begin
    if (reset_pending) begin
      evaluate("R21 gates");
      if (gated_time != edge_time)
        fail("R21 gates", where, "gate stayed shut at an edge during the compute reset");
    end
    if (idle_pending) begin
      evaluate("R23 idle");
      if (gated_time == edge_time)
        fail("R23 idle", where, "gate opened while its lane had no live observation");
    end
    reset_pending = 1'b0;
    idle_pending  = 1'b0;
  end

endmodule

// ============================================================================
// Live slots
// ============================================================================

// The lane is idle at an edge only if it was at the edge before as well,
// because the decodes run one edge past the last live bit to clear their
// strobes.
module rja_gating_lane
  import rja_gating_pkg::*;
  import rja_schedule_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = 4,
  parameter int LANE_INDEX       = 0
) (
  input logic                                   clk,
  input logic                                   rst_n,
  input logic                                   advance,
  input logic                                   fetch_want,
  input logic                                   disp_valid,
  input logic [FLAG_CLASSES*FLAG_FRAME_MAX-1:0] flag_hot [LANE_MULTIPLIERS],
  input logic                                   powers_flag
);

  localparam int V          = LANE_MULTIPLIERS - MULT_MIN;
  localparam int II         = LANE_II[V];
  localparam int LIVE       = LIVE_FRAMES[V];
  localparam int RESET_SLOT = (LANE_INDEX == 0) ? 0 : II / 2;

  logic [SLOT_BITS-1:0]        slot;
  logic                        answered;
  logic [LIVE-1:0]             history;
  logic                        recent;
  logic [LANE_MULTIPLIERS-1:0] stage1;
  logic [LANE_MULTIPLIERS-1:0] stage2;
  logic [LANE_MULTIPLIERS-1:0] stage3;
  logic                        known;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot     <= SLOT_BITS'(RESET_SLOT);
      answered <= 1'b0;
      history  <= '0;
      recent   <= 1'b0;
      stage2   <= '0;
      stage3   <= '0;
    end else begin
      recent <= (history != '0) | answered;
      if (disp_valid)
        answered <= 1'b1;
      else if (fetch_want)
        answered <= 1'b0;
      if (advance) begin
        slot   <= (int'(slot) == II - 1) ? '0 : slot + 1'b1;
        stage2 <= stage1;
        stage3 <= stage2;
        if (int'(slot) == II - 1)
          history <= {history[LIVE-2:0], answered};
      end
    end
  end

  for (genvar m = 0; m < LANE_MULTIPLIERS; m++) begin : g_stage1
    assign stage1[m] = issue_used(V, m, int'(slot)) & history[issue_age(V, m, int'(slot))];
  end

  assign known = rst_n === 1'b1 && !$isunknown({slot, answered, history, recent, stage2, stage3});

  always @* begin
    lane_idle[LANE_INDEX]   = known && history == '0 && !answered && !recent;
    lane_unlive[LANE_INDEX] = known && history == '0;
  end

  // Flag selects at advancing edges
  always @(posedge clk) begin
    if (known && advance === 1'b1) begin
      for (int m = 0; m < LANE_MULTIPLIERS; m++) begin
        if (!stage3[m]) begin
          evaluate("R22");
          if (flag_hot[m] !== '0)
            fail("R22", $sformatf("%m multiplier %0d", m),
                 $sformatf("flag select %h in slot %0d, whose stage 3 holds no used, live product", flag_hot[m], slot));
        end
      end
      if (!(int'(slot) == POWERS_SLOT[V] && history[POWERS_FRAME[V]])) begin
        evaluate("R22");
        if (powers_flag !== 1'b0)
          fail("R22", $sformatf("%m"), $sformatf("powers flag select set in slot %0d without a live observation", slot));
      end
    end
  end

  // Stage gates against the model's stage bits
  for (genvar m = 0; m < LANE_MULTIPLIERS; m++) begin : g_mult_check
    logic [2:0] stage_clk;
    logic [2:0] due;
    bit         pending   = 1'b0;
    realtime    edge_time = -1.0;
    realtime    gated_time [3] = '{default: -2.0};

    assign stage_clk = {g_mult[m].u_mult.u_gate_stage3.gated_clk,
                        g_mult[m].u_mult.u_gate_stage2.gated_clk,
                        g_mult[m].u_mult.u_gate_stage1.gated_clk};

    always @(posedge clk) begin
      pending   = known && !$isunknown(advance);
      due       = {3{advance}} & {stage3[m], stage2[m], stage1[m]};
      edge_time = $realtime;
    end

    for (genvar k = 0; k < 3; k++) begin : g_stage
      always @(posedge stage_clk[k]) begin
        gated_time[k] = $realtime;
      end
    end

    always @(negedge clk) begin
      if (pending) begin
        pending = 1'b0;
        for (int k = 0; k < 3; k++) begin
          bit opened;
          opened = gated_time[k] == edge_time;
          evaluate("R20 stages");
          if (opened && !due[k])
            fail("R20 stages", $sformatf("%m"), $sformatf("stage %0d gate opened with no used, live product due", k + 1));
          if (!opened && due[k])
            fail("R20 stages", $sformatf("%m"), $sformatf("stage %0d gate stayed shut with a used, live product due", k + 1));
        end
      end
    end
  end

endmodule

// ============================================================================
// Stalls
// ============================================================================

// Stage registers at edges with advance low, out of the compute reset
module rja_gating_stall
  import rja_gating_pkg::*;
  import rja_schedule_pkg::*;
(
  input logic                         clk,
  input logic                         rst_n,
  input logic                         advance,
  input logic [3*ACC_BITS-1:0]        partial,
  input logic [ACC_BITS-1:0]          product,
  input logic [ACC_BITS-1:0]          half,
  input logic [SHIFT_COPIES*6-1:0]    shift,
  input logic                         rounding,
  input logic [ACC_BITS-1:0]          accumulator
);

  localparam int REGISTERS = 6;
  localparam string NAME [REGISTERS] = '{"partial_q", "product_q", "half_q", "shift_q", "rounding_q", "accumulator_q"};

  logic [3*ACC_BITS-1:0] earlier [REGISTERS];
  logic [3*ACC_BITS-1:0] present [REGISTERS];
  bit                    pending = 1'b0;

  always_comb begin
    present[0] = partial;
    present[1] = (3 * ACC_BITS)'(product);
    present[2] = (3 * ACC_BITS)'(half);
    present[3] = (3 * ACC_BITS)'(shift);
    present[4] = (3 * ACC_BITS)'(rounding);
    present[5] = (3 * ACC_BITS)'(accumulator);
  end

  always @(posedge clk) begin
    pending = rst_n === 1'b1 && advance === 1'b0;
    earlier = present;
  end

  always @(negedge clk) begin
    if (pending) begin
      pending = 1'b0;
      evaluate("R20 stall");
      for (int r = 0; r < REGISTERS; r++) begin
        if (present[r] !== earlier[r])
          fail("R20 stall", $sformatf("%m"), $sformatf("%s changed at an edge with advance low", NAME[r]));
      end
    end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

// These reach inside the design, so they are compiled only for RTL runs and
// never with the netlists.
bind inverell_rja rja_gating_summary u_gating_summary ();

bind rja_output_queue rja_gating_output_queue u_gating (
  .clk       (clk),
  .rst_n     (rst_n),
  .res_push  (res_push),
  .res_beat0 (res_beat0),
  .res_beat1 (res_beat1),
  .res_valid (res_valid),
  .res_ready (res_ready),
  .res_last  (res_last),
  .slot      (slot),
  .res_data  (res_data),
  .obs_done  (obs_done)
);

bind rja_camera_regs rja_gating_cameras u_gating (
  .clk    (clk),
  .rst_n  (u_lane0.rst_n),
  .write  (write),
  .index  (index),
  .field  (field),
  .wdata  (wdata),
  .camera (camera)
);

bind rja_dispatcher rja_gating_dispatcher u_gating (
  .clk      (clk),
  .rst_n    (rst_n),
  .pop      (pop),
  .fifo_q   (fifo_q),
  .obs      (obs),
  .camera   (camera),
  .disp_obs (disp_obs),
  .disp_cam (disp_cam)
);

bind rja_host_port rja_gating_host_port u_gating (
  .clk           (clk),
  .rst_n         (rst_n),
  .request_take  ((state == IDLE) & req_sync),
  .request       ({req_addr, req_write, req_wdata}),
  .request_words ({addr, host_write, host_wdata}),
  .response_take (((state == DECODE) & ~is_table) | ((state == TABLE) & host_done)),
  .response      ((state == DECODE) ? {32'd0, reg_rdata} : bank_q[host_bank]),
  .rsp_rdata     (rsp_rdata)
);

bind rja_sram_1p_256x64 rja_gating_capture_row #(
  .KIND ("bank table rows"),
  .BITS (64)
) u_gating (
  .clk   (clk),
  .rst_n (u_lane0.rst_n),
  .read  (men & ren),
  .dout  (dout),
  .q     (q)
);

bind rja_sram_2p_256x32 rja_gating_capture_row #(
  .KIND ("bank FIFO rows"),
  .BITS (32)
) u_gating (
  .clk   (b_clk),
  .rst_n (u_lane0.rst_n),
  .read  (b_read),
  .dout  (b_dout),
  .q     (b_q)
);

bind rja_clock_gate rja_gating_gate u_gating (
  .clk       (clk),
  .rst_n     (u_reset_control.core_rst_n),
  .gated_clk (gated_clk)
);

bind rja_lane rja_gating_lane #(
  .LANE_MULTIPLIERS (LANE_MULTIPLIERS),
  .LANE_INDEX       (LANE_INDEX)
) u_gating (
  .clk         (clk),
  .rst_n       (rst_n),
  .advance     (mult_advance[0]),
  .fetch_want  (fetch_want),
  .disp_valid  (disp_valid),
  .flag_hot    (flag_hot),
  .powers_flag (powers_flag)
);

bind rja_multiplier rja_gating_stall u_gating_stall (
  .clk         (clk),
  .rst_n       (u_sequencer.rst_n),
  .advance     (advance),
  .partial     ({partial_q[2], partial_q[1], partial_q[0]}),
  .product     (product_q),
  .half        (half_q),
  .shift       ({shift_q[7], shift_q[6], shift_q[5], shift_q[4], shift_q[3], shift_q[2], shift_q[1], shift_q[0]}),
  .rounding    (rounding_q),
  .accumulator (accumulator_q)
);
