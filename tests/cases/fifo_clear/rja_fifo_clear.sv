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
  // Properties
  // ==========================================================================

`ifndef PROTOCOL
`ifndef REACH

  // From the end of the power-up reset on
  always_comb begin
    if (powered) begin
      if (ready && core_rst_n && read_addr == watched) begin
        p1_fresh_entry : assert (hi_fresh && lo_fresh);
        p1_unread_entry : assert (unread);
      end
      if (reported) begin
        p2_free_count : assert (11'({free_bursts, 2'b00}) + 11'(occupancy) <= 11'(FIFO_DEPTH));
      end
      if (low_take) begin
        p2_low_beat : assert (occupancy < 10'(FIFO_DEPTH));
      end
    end
  end

`endif
`endif

`ifdef PROTOCOL

  // Order of the two sides' clears and holds
  logic                     core_clear_prior;
  logic                     clear_owed;
  logic                     clear_owed_prior = 1'b0;
  logic [FIFO_PTR_BITS-1:0] wptr_gray_prior;
  logic [FIFO_PTR_BITS-1:0] rptr_gray_prior;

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
    wptr_gray_prior  <= wptr_gray;
    rptr_gray_prior  <= rptr_gray;
  end

  always_comb begin
    if (powered) begin
      protocol_fabric_clear_held : assert (!(fabric_clear && core_hold_n));
      protocol_core_clear_held : assert (!(core_clear && fabric_hold_n));
      protocol_open_answered : assert (!(core_hold_n && clear_owed));
      protocol_fabric_reset_held : assert (!(!fabric_both_rst_n && core_hold_n
                                            && (wptr_gray_prior != '0 || u_fifo_write.wptr != '0)));
      protocol_core_reset_held : assert (!(!core_both_rst_n && fabric_hold_n && rptr_gray_prior != '0));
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
  end

`endif

endmodule
