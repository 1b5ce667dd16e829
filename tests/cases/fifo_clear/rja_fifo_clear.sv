// ============================================================================
// rja_fifo_clear.sv
// Formal harness of the observation FIFO clear sequence
// ============================================================================

module rja_fifo_clear
  import rja_pkg::*;
(
  (* gclk *)
  input  logic       step,
  input  logic       clk_core,
  input  logic       clk_fabric,
  input  logic       rst_core_n,
  input  logic       rst_fabric_n,
  input  logic       beat,
  input  logic       beat_high,
  input  logic       overflow_clear,
  input  logic       pop_wanted,
  input  logic [7:0] watched
);

  // Resets
  logic core_rst_n;
  logic core_edge_rst_n;
  logic core_hold_n;
  logic core_both_rst_n;
  logic fabric_hold_n;

  // FIFO
  logic                     low_beat;
  logic                     high_beat;
  logic                     low_ok;
  logic                     high_ok;
  logic                     overflow;
  logic [6:0]               free_bursts;
  logic [FIFO_PTR_BITS-1:0] wptr_gray;
  logic [FIFO_PTR_BITS-1:0] rptr_gray;
  logic                     lo_write;
  logic [7:0]               lo_addr;
  logic [31:0]              lo_din;
  logic                     hi_write;
  logic [7:0]               hi_addr;
  logic [31:0]              hi_din;
  logic                     pop;
  logic                     ready;
  logic [7:0]               read_addr;

  // Design events, wired per release
  logic beats_allowed;
  logic reported;
  logic write_clear_edge;
  logic write_clear_reset;
  logic core_reset;

  // ==========================================================================
  // Design under proof
  // ==========================================================================

`ifdef OLD_CLEAR

  logic fabric_core_rst_n;
  logic fabric_ptr_rst_n;

  rja_reset_control u_reset_control (
    .clk_core          (clk_core),
    .clk_fabric        (clk_fabric),
    .rst_core_n        (rst_core_n),
    .rst_fabric_n      (rst_fabric_n),
    .scan_mode         (1'b0),
    .core_rst_n        (core_rst_n),
    .core_edge_rst_n   (core_edge_rst_n),
    .core_hold_n       (core_hold_n),
    .core_both_rst_n   (core_both_rst_n),
    .fabric_core_rst_n (fabric_core_rst_n),
    .fabric_ptr_rst_n  (fabric_ptr_rst_n),
    .fabric_hold_n     (fabric_hold_n)
  );

  rja_fifo_write u_fifo_write (
    .clk            (clk_fabric),
    .rst_n          (rst_fabric_n),
    .ptr_rst_n      (fabric_ptr_rst_n),
    .hold_n         (fabric_hold_n),
    .core_rst_n     (fabric_core_rst_n),
    .low_beat       (low_beat),
    .high_beat      (high_beat),
    .low_ok         (low_ok),
    .high_ok        (high_ok),
    .hwdata         (32'd0),
    .overflow_clear (overflow_clear),
    .overflow       (overflow),
    .free_bursts    (free_bursts),
    .rptr_gray      (rptr_gray),
    .wptr_gray      (wptr_gray),
    .lo_write       (lo_write),
    .lo_addr        (lo_addr),
    .lo_din         (lo_din),
    .hi_write       (hi_write),
    .hi_addr        (hi_addr),
    .hi_din         (hi_din)
  );

  rja_fifo_read u_fifo_read (
    .clk        (clk_core),
    .hold_n     (core_hold_n),
    .both_rst_n (core_both_rst_n),
    .wptr_gray  (wptr_gray),
    .rptr_gray  (rptr_gray),
    .pop        (pop),
    .ready      (ready),
    .read_addr  (read_addr)
  );

  // Slave gating and clears of release 1.1
  assign beats_allowed     = rst_fabric_n & fabric_core_rst_n;
  assign reported          = rst_fabric_n & fabric_core_rst_n;
  assign write_clear_edge  = 1'b0;
  assign write_clear_reset = ~fabric_ptr_rst_n;
  assign core_reset        = ~core_rst_n | ~core_both_rst_n;

`else

  logic core_usable;
  logic core_clear;
  logic fabric_both_rst_n;
  logic fabric_usable;
  logic fabric_clear;

  rja_reset_control u_reset_control (
    .clk_core          (clk_core),
    .clk_fabric        (clk_fabric),
    .rst_core_n        (rst_core_n),
    .rst_fabric_n      (rst_fabric_n),
    .scan_mode         (1'b0),
    .core_rst_n        (core_rst_n),
    .core_edge_rst_n   (core_edge_rst_n),
    .core_hold_n       (core_hold_n),
    .core_both_rst_n   (core_both_rst_n),
    .core_usable       (core_usable),
    .core_clear        (core_clear),
    .fabric_hold_n     (fabric_hold_n),
    .fabric_both_rst_n (fabric_both_rst_n),
    .fabric_usable     (fabric_usable),
    .fabric_clear      (fabric_clear)
  );

  rja_fifo_write u_fifo_write (
    .clk            (clk_fabric),
    .rst_n          (rst_fabric_n),
    .both_rst_n     (fabric_both_rst_n),
    .hold_n         (fabric_hold_n),
    .usable         (fabric_usable),
    .clear          (fabric_clear),
    .low_beat       (low_beat),
    .high_beat      (high_beat),
    .low_ok         (low_ok),
    .high_ok        (high_ok),
    .hwdata         (32'd0),
    .overflow_clear (overflow_clear),
    .overflow       (overflow),
    .free_bursts    (free_bursts),
    .rptr_gray      (rptr_gray),
    .wptr_gray      (wptr_gray),
    .lo_write       (lo_write),
    .lo_addr        (lo_addr),
    .lo_din         (lo_din),
    .hi_write       (hi_write),
    .hi_addr        (hi_addr),
    .hi_din         (hi_din)
  );

  rja_fifo_read u_fifo_read (
    .clk        (clk_core),
    .hold_n     (core_hold_n),
    .both_rst_n (core_both_rst_n),
    .usable     (core_usable),
    .clear      (core_clear),
    .wptr_gray  (wptr_gray),
    .rptr_gray  (rptr_gray),
    .pop        (pop),
    .ready      (ready),
    .read_addr  (read_addr)
  );

  // Slave gating and clears
  assign beats_allowed     = rst_fabric_n & fabric_usable;
  assign reported          = fabric_usable;
  assign write_clear_edge  = fabric_clear;
  assign write_clear_reset = ~fabric_both_rst_n;
  assign core_reset        = ~core_rst_n | ~core_both_rst_n;

`endif

  // ==========================================================================
  // Legal inputs
  // ==========================================================================

  logic       high_take;
  logic       low_take;
  logic [2:0] fabric_edges = '0;
  logic [2:0] core_edges   = '0;
  logic       powered;

  assign low_beat  = beat & ~beat_high & beats_allowed;
  assign high_beat = beat & beat_high & beats_allowed;
  assign low_take  = low_beat & low_ok;
  assign high_take = high_beat & high_ok;

  // Pops only with the dispatcher out of reset
  assign pop = pop_wanted & ready & core_rst_n;

  // Power-up reset
  always_ff @(posedge clk_fabric) begin
    if (fabric_edges != 3'd5) begin
      fabric_edges <= fabric_edges + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_edges != 3'd4) begin
      core_edges <= core_edges + 3'd1;
    end
  end

  assign powered = (fabric_edges == 3'd5) && (core_edges == 3'd4);

  // ==========================================================================
  // Previous solver step
  // ==========================================================================

  logic       started = 1'b0;
  logic       core_clock_prior;
  logic       fabric_clock_prior;
  logic       rst_fabric_prior_n;
  logic [7:0] watched_prior;
  logic       high_take_prior;
  logic       low_take_prior;
  logic       pop_prior;
  logic       hi_write_prior;
  logic       lo_write_prior;
  logic [7:0] hi_addr_prior;
  logic [7:0] lo_addr_prior;
  logic [7:0] read_addr_prior;
  logic       write_clear_prior;

  always_ff @(posedge step) begin
    started            <= 1'b1;
    core_clock_prior   <= clk_core;
    fabric_clock_prior <= clk_fabric;
    rst_fabric_prior_n <= rst_fabric_n;
    watched_prior      <= watched;
    high_take_prior    <= high_take;
    low_take_prior     <= low_take;
    pop_prior          <= pop;
    hi_write_prior     <= hi_write;
    lo_write_prior     <= lo_write;
    hi_addr_prior      <= hi_addr;
    lo_addr_prior      <= lo_addr;
    read_addr_prior    <= read_addr;
    write_clear_prior  <= write_clear_edge;
  end

  always_comb begin
    if (!powered) begin
      assume (!rst_core_n && !rst_fabric_n);
    end
    if (started) begin
      assume (watched == watched_prior);
      if (rst_fabric_n && !rst_fabric_prior_n) begin
        assume (clk_fabric);
      end
    end
  end

  // ==========================================================================
  // Ghost state of the watched entry and of the occupancy
  // ==========================================================================

  // Each ghost register is kept as its value in the previous step and
  // updated here as a flop of the design is by the multiclock model: an
  // edge takes the values of the step before it, and a reset acts in its
  // own step.
  logic       core_edge;
  logic       fabric_edge;
  logic       write_clear;
  logic       any_clear;
  logic       hi_landing;
  logic       lo_landing;
  logic       watched_popped;

  // The last clear is the fabric side's clear of its write pointer or a
  // compute reset. The compute side's own clear is left out: it precedes
  // the fabric side's in a sequence, and it may come once more after the
  // fabric side has cleared when the two sides fall out of step.
  assign core_edge     = started & clk_core & ~core_clock_prior;
  assign fabric_edge   = started & clk_fabric & ~fabric_clock_prior;
  assign write_clear   = (fabric_edge & write_clear_prior) | write_clear_reset;
  assign any_clear     = write_clear | core_reset;
  assign hi_landing    = fabric_edge & hi_write_prior & (hi_addr_prior == watched);
  assign lo_landing    = fabric_edge & lo_write_prior & (lo_addr_prior == watched);
  assign watched_popped = core_edge & pop_prior & (read_addr_prior == watched);

  // Freshness of the watched entry
  logic       hi_pending_fresh;
  logic       hi_write_fresh;
  logic       lo_pending_fresh;
  logic       lo_write_fresh;
  logic       hi_fresh;
  logic       lo_fresh;
  logic       unread;
  logic [9:0] occupancy;

  logic       hi_pending_fresh_prior = 1'b0;
  logic       hi_write_fresh_prior   = 1'b0;
  logic       lo_pending_fresh_prior = 1'b0;
  logic       lo_write_fresh_prior   = 1'b0;
  logic       hi_fresh_prior         = 1'b0;
  logic       lo_fresh_prior         = 1'b0;
  logic       unread_prior           = 1'b0;
  logic [9:0] occupancy_prior        = '0;

  always_comb begin
    // Beats in flight
    hi_pending_fresh = fabric_edge ? high_take_prior : hi_pending_fresh_prior;
    hi_write_fresh   = fabric_edge ? hi_pending_fresh_prior : hi_write_fresh_prior;
    lo_pending_fresh = fabric_edge ? low_take_prior : lo_pending_fresh_prior;
    lo_write_fresh   = fabric_edge ? lo_pending_fresh_prior : lo_write_fresh_prior;

    // Halves written
    hi_fresh = hi_landing ? hi_write_fresh_prior : hi_fresh_prior;
    lo_fresh = lo_landing ? lo_write_fresh_prior : lo_fresh_prior;

    unread = unread_prior & ~watched_popped;
    if (hi_landing) begin
      unread = hi_write_fresh_prior;
    end

    // Entries taken and not popped
    occupancy = occupancy_prior
              + 10'(fabric_edge & high_take_prior)
              - 10'(core_edge & pop_prior);

    // Clears
    if (any_clear) begin
      hi_pending_fresh = 1'b0;
      hi_write_fresh   = 1'b0;
      lo_pending_fresh = 1'b0;
      lo_write_fresh   = 1'b0;
      hi_fresh         = 1'b0;
      lo_fresh         = 1'b0;
      unread           = 1'b0;
    end
    if (write_clear) begin
      occupancy = '0;
    end
  end

  always_ff @(posedge step) begin
    hi_pending_fresh_prior <= hi_pending_fresh;
    hi_write_fresh_prior   <= hi_write_fresh;
    lo_pending_fresh_prior <= lo_pending_fresh;
    lo_write_fresh_prior   <= lo_write_fresh;
    hi_fresh_prior         <= hi_fresh;
    lo_fresh_prior         <= lo_fresh;
    unread_prior           <= unread;
    occupancy_prior        <= occupancy;
  end

  // ==========================================================================
  // Minimum reset lengths
  // ==========================================================================

`ifdef SPEC_RESETS

  // Every reset after power-up is held without a break across the lengths
  // of the interface, section 6.4: 5 clk_fabric edges for rst_fabric_n and
  // 4 clk_core edges for rst_core_n. The other clock stays free, so it may
  // stop during either reset. Without the define both resets are free.
  logic       rst_core_prior_n;
  logic [2:0] core_reset_edges;
  logic [2:0] fabric_reset_edges;
  logic [2:0] core_reset_edges_prior   = '0;
  logic [2:0] fabric_reset_edges_prior = '0;

  always_comb begin
    core_reset_edges   = core_reset_edges_prior;
    fabric_reset_edges = fabric_reset_edges_prior;
    if (!rst_core_n && rst_core_prior_n) begin
      core_reset_edges = '0;
    end else if (!rst_core_prior_n && core_edge && core_reset_edges_prior != 3'd7) begin
      core_reset_edges = core_reset_edges_prior + 3'd1;
    end
    if (!rst_fabric_n && rst_fabric_prior_n) begin
      fabric_reset_edges = '0;
    end else if (!rst_fabric_prior_n && fabric_edge && fabric_reset_edges_prior != 3'd7) begin
      fabric_reset_edges = fabric_reset_edges_prior + 3'd1;
    end
  end

  always_ff @(posedge step) begin
    rst_core_prior_n         <= rst_core_n;
    core_reset_edges_prior   <= core_reset_edges;
    fabric_reset_edges_prior <= fabric_reset_edges;
  end

  always_comb begin
    if (started && powered && rst_core_n && !rst_core_prior_n) begin
      assume (core_reset_edges >= 3'd4);
    end
    if (started && powered && rst_fabric_n && !rst_fabric_prior_n) begin
      assume (fabric_reset_edges >= 3'd5);
    end
  end

`endif

  // ==========================================================================
  // Pointer copies
  // ==========================================================================

  // Both stages of each synchronizer, a step-old copy of each Gray pointer
  // and the clears of the write pointer at a clk_fabric edge, in this step
  // and the one before
  logic [FIFO_PTR_BITS-1:0] wptr_seen;
  logic [FIFO_PTR_BITS-1:0] wptr_first;
  logic [FIFO_PTR_BITS-1:0] rptr_seen;
  logic [FIFO_PTR_BITS-1:0] rptr_first;
  logic [FIFO_PTR_BITS-1:0] wptr_gray_prior;
  logic [FIFO_PTR_BITS-1:0] rptr_gray_prior;
  logic                     clear_edge;
  logic                     clear_edge_prior = 1'b0;

  assign wptr_seen  = u_fifo_read.wptr_sync;
  assign wptr_first = u_fifo_read.u_wptr_sync.stage;
  assign rptr_seen  = u_fifo_write.rptr_sync;
  assign rptr_first = u_fifo_write.u_rptr_sync.stage;
  assign clear_edge = fabric_edge & write_clear_prior;

  always_ff @(posedge step) begin
    wptr_gray_prior  <= wptr_gray;
    rptr_gray_prior  <= rptr_gray;
    clear_edge_prior <= clear_edge;
  end

  // Pops since the last clear of the write pointer, and a hold of the
  // compute side after one
  logic popped_since       = 1'b0;
  logic popped_since_next;
  logic held_after_pop     = 1'b0;
  logic held_after_pop_next;

  always_comb begin
    popped_since_next   = popped_since | (core_edge & pop_prior);
    held_after_pop_next = held_after_pop | (popped_since_next & ~core_hold_n);
    if (write_clear) begin
      popped_since_next   = 1'b0;
      held_after_pop_next = 1'b0;
    end
  end

  always_ff @(posedge step) begin
    popped_since   <= popped_since_next;
    held_after_pop <= held_after_pop_next;
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

`ifndef PROTOCOL
`ifndef REACH
`ifndef ORDERS
`ifndef HANDSHAKE_INVARIANT

  // From the end of the power-up reset on
  always_comb begin
    if (powered) begin
`ifndef P2_ONLY
      if (ready && core_rst_n && read_addr == watched) begin
        p1_fresh_entry : assert (hi_fresh && lo_fresh);
        p1_unread_entry : assert (unread);
      end
`endif
`ifndef P1_ONLY
      if (reported) begin
        p2_free_count : assert (11'({free_bursts, 2'b00}) + 11'(occupancy) <= 11'(FIFO_DEPTH));
      end
      if (low_take) begin
        p2_low_beat : assert (occupancy < 10'(FIFO_DEPTH));
      end
`endif
    end
  end

`endif
`endif
`endif
`endif

  // ==========================================================================
  // Order lemmas
  // ==========================================================================

  // A clear or a reset of both pins on one side, outside the other side's
  // hold, changes nothing that the other side has sampled or is sampling.
  // ORDERS proves these; LEMMAS_ASSUMED takes them as given in a task that
  // proves P1 and P2, so that the pair stands only with ORDERS passing.
`ifdef ORDERS
`define ORDER_LEMMAS
`define LEMMA assert
`endif
`ifdef LEMMAS_ASSUMED
`define ORDER_LEMMAS
`define LEMMA assume
`endif

`ifdef ORDER_LEMMAS

  always_comb begin
    if (powered) begin
      if (core_clear && fabric_hold_n) begin
        order_core_clear_unchanged : `LEMMA (u_fifo_read.rptr == '0 && rptr_gray == '0
                                             && rptr_seen == '0 && rptr_first == '0);
      end
      if (fabric_clear && core_hold_n) begin
        order_fabric_clear_unsampled : `LEMMA (wptr_seen == '0 && wptr_first == '0
                                               && u_fifo_read.rptr == '0 && rptr_gray == '0);
      end
      if (clear_edge || clear_edge_prior) begin
        order_clear_edge_unsampled : `LEMMA (wptr_seen == '0 && wptr_first == '0);
      end
      if (!fabric_both_rst_n && core_hold_n) begin
        order_fabric_reset_unchanged : `LEMMA (wptr_gray_prior == '0 && u_fifo_write.wptr == '0
                                               && u_fifo_read.rptr == '0);
      end
      if (!core_both_rst_n && fabric_hold_n) begin
        order_core_reset_unchanged : `LEMMA (rptr_gray_prior == '0);
      end
      order_reopen_cleared : `LEMMA (!(core_hold_n && held_after_pop_next));
      if (fabric_hold_n && !popped_since_next) begin
        order_read_copy_zero : `LEMMA (rptr_gray == '0 && rptr_first == '0 && rptr_seen == '0);
      end
    end
  end

`endif

  // ==========================================================================
  // Handshake invariant
  // ==========================================================================

  // The levels of the handshake, every synchronizer stage, both holds and
  // the pointers' clears, as they stand together in every reachable state.
  // HANDSHAKE_INVARIANT proves the clauses; HANDSHAKE_ASSUMED takes them as
  // given in the tasks that prove P1 and P2.
`ifdef HANDSHAKE_INVARIANT
`define HANDSHAKE_CLAUSES
`define HANDSHAKE assert
`endif
`ifdef HANDSHAKE_ASSUMED
`define HANDSHAKE_CLAUSES
`define HANDSHAKE assume
`endif

`ifdef HANDSHAKE_CLAUSES

  // Pops since the last clear of the write pointer
  logic [FIFO_PTR_BITS-1:0] popped;
  logic [FIFO_PTR_BITS-1:0] popped_prior = '0;

  always_comb begin
    popped = popped_prior + FIFO_PTR_BITS'(core_edge & pop_prior);
    if (write_clear) begin
      popped = '0;
    end
  end

  always_ff @(posedge step) begin
    popped_prior <= popped;
  end

  // Short names of the handshake
  logic       c_want_n;
  logic       c_live;
  logic       c_req1;
  logic       c_req;
  logic       c_ack;
  logic       c_open;
  logic [1:0] c_settle;
  logic       f_req;
  logic       f_want1;
  logic       f_want;
  logic       f_ack1;
  logic       f_ack;
  logic       f_open;
  logic [2:0] f_settle;
  logic       hi_pend;
  logic       hi_wr;

  assign c_want_n = u_reset_control.core_want_n;
  assign c_live   = u_reset_control.core_live;
  assign c_req1   = u_reset_control.u_request_sync.stage;
  assign c_req    = u_reset_control.request_sync;
  assign c_ack    = u_reset_control.clear_ack;
  assign c_open   = u_reset_control.core_open;
  assign c_settle = u_reset_control.core_settle;
  assign f_req    = u_reset_control.clear_request;
  assign f_want1  = u_reset_control.u_want_sync.stage;
  assign f_want   = u_reset_control.want_sync_n;
  assign f_ack1   = u_reset_control.u_ack_sync.stage;
  assign f_ack    = u_reset_control.ack_sync;
  assign f_open   = u_reset_control.fabric_open;
  assign f_settle = u_reset_control.fabric_settle;
  assign hi_pend  = u_fifo_write.hi_pending;
  assign hi_wr    = u_fifo_write.hi_write;

  always_comb begin
    // Power-up: the sampled synchronizers hold the low pins before the end
    handshake_edges : `HANDSHAKE (fabric_edges <= 3'd5 && core_edges <= 3'd4);
    if (!started) begin
      handshake_start : `HANDSHAKE (fabric_edges == '0 && core_edges == '0);
    end
    if (!powered && core_edges >= 3'd2) begin
      handshake_power_core1 : `HANDSHAKE (!u_reset_control.u_core_edge.stage[0]
                                          && !u_reset_control.u_core_fabric.stage[0]);
    end
    if (!powered && core_edges >= 3'd3) begin
      handshake_power_core2 : `HANDSHAKE (u_reset_control.u_core_edge.stage == '0
                                          && u_reset_control.u_core_fabric.stage == '0);
    end
    if (!powered && core_edges >= 3'd4) begin
      handshake_power_both : `HANDSHAKE (!u_reset_control.core_both_q && rptr_gray == '0);
    end
    if (!powered && fabric_edges >= 3'd2) begin
      handshake_power_fabric1 : `HANDSHAKE (!u_reset_control.u_fabric_core.stage[0]
                                            && !hi_wr && !u_fifo_write.lo_write);
    end
    if (!powered && fabric_edges >= 3'd3) begin
      handshake_power_fabric2 : `HANDSHAKE (u_reset_control.u_fabric_core.stage == '0
                                            && u_fifo_write.wptr == '0 && wptr_gray == '0
                                            && occupancy == '0 && popped == '0);
    end

    // Compute side
    handshake_core_reset : `HANDSHAKE (!u_reset_control.u_core_rst.stage[1]
                                       || u_reset_control.u_core_rst.stage[0]);
    handshake_core_ack : `HANDSHAKE (!c_ack || (c_want_n && rptr_gray == '0));
    handshake_core_open : `HANDSHAKE (!c_open || (c_want_n && !c_ack && c_live));
    handshake_core_live : `HANDSHAKE (c_live || (!c_want_n && !c_ack && !c_open));
    handshake_core_settle : `HANDSHAKE ((!c_settle[1] || c_settle[0]) && (c_settle == '0 || c_open));
    handshake_core_ready : `HANDSHAKE (!ready || core_usable);
    handshake_core_pin : `HANDSHAKE (u_reset_control.u_core_edge.stage == 2'b11 || !c_live);
    handshake_core_both : `HANDSHAKE (u_reset_control.core_both_q || !c_want_n);
    handshake_core_sample : `HANDSHAKE (!u_reset_control.u_core_rst.stage[1]
                                        || u_reset_control.u_core_edge.stage[0]);
    if (!c_open) begin
      handshake_core_held : `HANDSHAKE (u_fifo_read.rptr == '0 && wptr_seen == '0 && wptr_first == '0);
    end

    // Fabric side
    handshake_fabric_open : `HANDSHAKE (!f_open || !f_req);
    handshake_fabric_settle : `HANDSHAKE ((!f_settle[2] || f_settle[1]) && (!f_settle[1] || f_settle[0])
                                          && (f_settle == '0 || f_open));
    if (!f_open) begin
      handshake_fabric_held : `HANDSHAKE (rptr_seen == '0 && rptr_first == '0);
    end
    handshake_write_pipe : `HANDSHAKE (!(hi_pend && hi_wr) && !(hi_pend && u_fifo_write.held));

    if (powered) begin
      // Pops since the clear, and the compute side's pointer
      handshake_popped : `HANDSHAKE (popped_since_next || popped == '0);
      if (c_open) begin
        handshake_core_read : `HANDSHAKE (u_fifo_read.rptr == popped);
      end
      if (c_open && !c_settle[0]) begin
        handshake_core_first : `HANDSHAKE (u_fifo_read.rptr == '0 && !ready);
      end

      // After a pop since the clear, the levels answer live requests only
      handshake_ack_live : `HANDSHAKE (!(c_ack && popped_since_next) || (f_req && c_req));
      handshake_popped_rising : `HANDSHAKE (!popped_since_next || !c_req || c_req1);
      if (popped_since_next && !f_req) begin
        handshake_popped_quiet : `HANDSHAKE (!c_req1 && !c_req);
      end
      if (held_after_pop_next) begin
        handshake_held_busy : `HANDSHAKE (!c_want_n || c_req || c_ack);
      end

      // A fabric side that sampled an acknowledge took its read pointer
      // copies while the compute side held
      if (f_open && f_ack1) begin
        handshake_ack_view1 : `HANDSHAKE (rptr_first == '0 && rptr_seen == '0);
      end
      if (f_open && f_ack) begin
        handshake_ack_view2 : `HANDSHAKE (rptr_seen == '0);
      end
    end
  end

`endif

  // ==========================================================================
  // Pointer invariant
  // ==========================================================================

  // Distances between the pointers and their copies, for k-induction on top
  // of the handshake invariant. POINTER_INVARIANT needs HANDSHAKE_ASSUMED.
`ifdef POINTER_INVARIANT

  function automatic logic [FIFO_PTR_BITS-1:0] to_binary(input logic [FIFO_PTR_BITS-1:0] gray);
    logic [FIFO_PTR_BITS-1:0] value;
    value[FIFO_PTR_BITS-1] = gray[FIFO_PTR_BITS-1];
    for (int i = FIFO_PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [FIFO_PTR_BITS-1:0] w_ptr;
  logic [FIFO_PTR_BITS-1:0] w_pub;
  logic [FIFO_PTR_BITS-1:0] w_first;
  logic [FIFO_PTR_BITS-1:0] w_seen;
  logic [FIFO_PTR_BITS-1:0] r_ptr;
  logic [FIFO_PTR_BITS-1:0] r_pub;
  logic [10:0]              behind_pub;
  logic [10:0]              behind_first;
  logic [10:0]              behind_seen;

  assign w_ptr   = u_fifo_write.wptr;
  assign w_pub   = to_binary(wptr_gray);
  assign w_first = to_binary(wptr_first);
  assign w_seen  = to_binary(wptr_seen);
  assign r_ptr   = u_fifo_read.rptr;
  assign r_pub   = to_binary(rptr_gray);

  // Entries that the fabric side would count as used, by each copy
  assign behind_pub   = 11'(occupancy) + 11'(FIFO_PTR_BITS'(popped - r_pub));
  assign behind_first = 11'(occupancy) + 11'(FIFO_PTR_BITS'(popped - to_binary(rptr_first)));
  assign behind_seen  = 11'(occupancy) + 11'(FIFO_PTR_BITS'(popped - to_binary(rptr_seen)));

  always_comb begin
    if (powered) begin
      // Write pointer, its Gray copy and the compute side's copies
      if (w_ptr != w_pub + FIFO_PTR_BITS'(hi_pend) + FIFO_PTR_BITS'(hi_wr)) begin
        pointer_write_lost : assert (!hi_pend && !f_open && f_settle == '0
                                     && (w_ptr == w_pub || (w_ptr == w_pub + 1'b1 && f_req)));
      end
      pointer_write_counted : assert (occupancy >= 10'(FIFO_PTR_BITS'(w_ptr - w_pub)));
      pointer_occupancy : assert (occupancy <= 10'(FIFO_DEPTH)
                                  && occupancy[FIFO_PTR_BITS-1:0] == w_ptr - popped);
      if (c_open) begin
        pointer_core_seen : assert (FIFO_PTR_BITS'(w_seen - r_ptr) <= FIFO_PTR_BITS'(w_first - r_ptr)
                                    && FIFO_PTR_BITS'(w_first - r_ptr) <= FIFO_PTR_BITS'(w_pub - r_ptr)
                                    && FIFO_PTR_BITS'(w_pub - r_ptr) <= FIFO_PTR_BITS'(w_ptr - r_ptr));
        pointer_core_ready : assert (!ready || w_seen != r_ptr);
      end

      // The read pointer's Gray copy and the fabric side's copies
      if (!c_open || !c_settle[0]) begin
        pointer_core_frozen : assert (r_pub == '0 || r_pub == popped || r_pub == popped - 1'b1
                                      || (!popped_since_next && !f_open));
      end
      if (c_open && c_settle[0]) begin
        pointer_core_gray : assert (r_pub == r_ptr || r_pub == r_ptr - 1'b1);
      end
      if (!f_req && (c_req1 || c_req || c_ack || f_ack1 || f_ack || !f_open)) begin
        pointer_stale_small : assert (11'(occupancy) + 11'(popped) <= 11'(FIFO_DEPTH));
      end
      if (f_open || (popped_since_next && !f_req)) begin
        pointer_read_room : assert (behind_pub <= 11'(FIFO_DEPTH));
      end
      if (f_open) begin
        pointer_read_first : assert (behind_first <= 11'(FIFO_DEPTH));
        pointer_read_seen : assert (behind_seen <= 11'(FIFO_DEPTH));
      end
      if (f_open && f_settle[0]) begin
        pointer_read_order1 : assert (behind_first >= behind_pub);
      end
      if (f_open && f_settle[1]) begin
        pointer_read_order2 : assert (behind_seen >= behind_first);
      end

      // Free count, full and held flags as last computed
      if (fabric_usable) begin
        pointer_free : assert (11'({free_bursts, 2'b00}) + behind_seen <= 11'(FIFO_DEPTH));
        pointer_full : assert (u_fifo_write.full || behind_seen < 11'(FIFO_DEPTH));
        pointer_held : assert (!u_fifo_write.held || behind_seen < 11'(FIFO_DEPTH));
      end
    end
  end

`endif

  // ==========================================================================
  // Order of clears and holds
  // ==========================================================================

`ifdef PROTOCOL

  // A clear of the compute side that the fabric side has not yet answered
  logic core_clear_prior;
  logic clear_owed;
  logic clear_owed_prior = 1'b0;

  always_comb begin
    clear_owed = clear_owed_prior;
    if (core_edge && core_clear_prior) begin
      clear_owed = 1'b1;
    end
    if (write_clear) begin
      clear_owed = 1'b0;
    end
  end

  always_ff @(posedge step) begin
    core_clear_prior <= core_clear;
    clear_owed_prior <= clear_owed;
  end

  // The orders of the interface, section 6.2
  always_comb begin
    if (powered) begin
      protocol_fabric_clear_held : assert (!(fabric_clear && core_hold_n));
      protocol_core_clear_held : assert (!(core_clear && fabric_hold_n));
      protocol_open_answered : assert (!(core_hold_n && clear_owed));
      protocol_fabric_reset_held : assert (!(!fabric_both_rst_n && core_hold_n));
      protocol_core_reset_held : assert (!(!core_both_rst_n && fabric_hold_n));
    end
  end

`endif

  // ==========================================================================
  // Reachable cases
  // ==========================================================================

`ifdef REACH

  // Each case is reached where its assertion fails, since abc pdr finds
  // these deep traces far sooner than a cover search.
  logic core_reset_seen      = 1'b0;
  logic fabric_reset_seen    = 1'b0;
  logic fabric_reset_cleared = 1'b0;
  logic offered;

  always_ff @(posedge step) begin
    if (powered && !rst_core_n && rst_fabric_n) begin
      core_reset_seen <= 1'b1;
    end
    if (powered && !rst_fabric_n && rst_core_n) begin
      fabric_reset_seen <= 1'b1;
    end
    if (fabric_reset_seen && write_clear) begin
      fabric_reset_cleared <= 1'b1;
    end
  end

  assign offered = ready && core_rst_n && read_addr == watched && hi_fresh && lo_fresh;

  always_comb begin
    reach_offered : assert (!offered);
    reach_after_core_reset : assert (!(offered && core_reset_seen));
    reach_after_fabric_reset : assert (!(offered && fabric_reset_cleared));
    reach_space_reported : assert (!(reported && occupancy != '0 && free_bursts != 7'(FIFO_DEPTH / 4)));
    reach_clear_nonzero : assert (!(powered && fabric_clear && core_hold_n && wptr_gray != '0));
  end

`endif

endmodule
