// ============================================================================
// rja_fifo_assertions.sv
// Stale or popped FIFO entries offered to the dispatcher
// ============================================================================

`timescale 1ns/1ps

module rja_fifo_assertions
  import rja_pkg::*;
(
  input logic                     clk_core,
  input logic                     clk_fabric,
  input logic                     core_rst_n,
  input logic                     core_both_rst_n,

  // Read side
  input logic                     ready,
  input logic [7:0]               read_addr,
  input logic                     pop,

  // Write side
  input logic                     low_take,
  input logic                     high_take,
  input logic                     lo_write,
  input logic [7:0]               lo_addr,
  input logic                     hi_write,
  input logic [7:0]               hi_addr,
  input logic                     clear,
  input logic                     write_rst_n
);

  localparam int STALE = -1;

  // ==========================================================================
  // Clears
  // ==========================================================================

  // Every clear starts a new epoch. A half is fresh while it carries the
  // epoch of its own beat and that epoch is still the current one.
  int      epoch      = 0;
  realtime clear_time = 0.0;
  string   clear_kind = "power-up";
  bit      armed      = 1'b0;

  function automatic void start_epoch(input string kind);
    epoch++;
    clear_time = $realtime;
    clear_kind = kind;
  endfunction

  // A reset counts at both edges, so that a beat taken while it is
  // asserted is stale after the release.
  always @(core_rst_n or core_both_rst_n) begin
    start_epoch("compute reset");
    if (core_rst_n !== 1'b1)
      armed = 1'b1;
  end

  always @(write_rst_n) begin
    start_epoch("write pointer reset");
  end

  // ==========================================================================
  // Entries and beats in flight
  // ==========================================================================

  int      lo_epoch [FIFO_DEPTH];
  int      hi_epoch [FIFO_DEPTH];
  realtime lo_time  [FIFO_DEPTH];
  realtime hi_time  [FIFO_DEPTH];
  bit      popped   [FIFO_DEPTH];
  realtime pop_time [FIFO_DEPTH];
  int      reported [FIFO_DEPTH];

  int lo_pending_epoch = STALE;
  int hi_pending_epoch = STALE;
  int lo_write_epoch   = STALE;
  int hi_write_epoch   = STALE;

  initial begin
    for (int a = 0; a < FIFO_DEPTH; a++) begin
      lo_epoch[a] = STALE;
      hi_epoch[a] = STALE;
      lo_time[a]  = -1.0;
      hi_time[a]  = -1.0;
      popped[a]   = 1'b0;
      pop_time[a] = -1.0;
      reported[a] = STALE;
    end
  end

  // Everything is sampled as it stood before the edge. A beat taken at
  // the edge of a clear keeps the old epoch and is stale, as is a beat
  // taken before a clear and written after it.
  always @(posedge clk_fabric) begin
    if (lo_write === 1'b1) begin
      lo_epoch[lo_addr] = lo_write_epoch;
      lo_time[lo_addr]  = $realtime;
    end
    if (hi_write === 1'b1) begin
      hi_epoch[hi_addr] = hi_write_epoch;
      hi_time[hi_addr]  = $realtime;
      popped[hi_addr]   = 1'b0;
    end

    lo_write_epoch   = lo_pending_epoch;
    hi_write_epoch   = hi_pending_epoch;
    lo_pending_epoch = (low_take === 1'b1) ? epoch : STALE;
    hi_pending_epoch = (high_take === 1'b1) ? epoch : STALE;

    if (clear === 1'b1)
      start_epoch("write pointer clear");
  end

  // ==========================================================================
  // Offers
  // ==========================================================================

  function automatic string half_text(input string half, input realtime written);
    if (written < 0.0)
      return $sformatf("%s half never written", half);
    return $sformatf("%s half written at %0.1f ns", half, written);
  endfunction

  always @(posedge clk_core) begin
    if (armed && core_rst_n === 1'b1 && ready === 1'b1 && !$isunknown(read_addr) &&
        reported[read_addr] != epoch) begin
      if (lo_epoch[read_addr] != epoch || hi_epoch[read_addr] != epoch) begin
        reported[read_addr] = epoch;
        $error("FIFO offer at %0.1f ns: entry %0d is stale, %s, %s, last clear at %0.1f ns (%s)",
               $realtime, read_addr,
               half_text("low", lo_time[read_addr]), half_text("high", hi_time[read_addr]),
               clear_time, clear_kind);
      end else if (popped[read_addr]) begin
        reported[read_addr] = epoch;
        $error("FIFO offer at %0.1f ns: entry %0d was popped at %0.1f ns, high half written at %0.1f ns, last clear at %0.1f ns (%s)",
               $realtime, read_addr, pop_time[read_addr], hi_time[read_addr], clear_time, clear_kind);
      end
    end

    if (pop === 1'b1 && !$isunknown(read_addr)) begin
      popped[read_addr]   = 1'b1;
      pop_time[read_addr] = $realtime;
    end
  end

endmodule

// Reaches inside the design, so it is compiled only for RTL runs and never
// with the netlists. The write side and the compute reset are reached from
// the read side by name. OLD_CLEAR selects the write pointer reset of
// release 1.1, which has no clear at an edge.
bind rja_fifo_read rja_fifo_assertions u_offer_assertions (
  .clk_core        (clk),
  .clk_fabric      (u_fifo_write.clk),
  .core_rst_n      (u_reset_control.core_rst_n),
  .core_both_rst_n (both_rst_n),
  .ready           (ready),
  .read_addr       (read_addr),
  .pop             (pop),
  .low_take        (u_fifo_write.low_take),
  .high_take       (u_fifo_write.high_take),
  .lo_write        (u_fifo_write.lo_write),
  .lo_addr         (u_fifo_write.lo_addr),
  .hi_write        (u_fifo_write.hi_write),
  .hi_addr         (u_fifo_write.hi_addr),
`ifdef OLD_CLEAR
  .clear           (1'b0),
  .write_rst_n     (u_fifo_write.ptr_rst_n)
`else
  .clear           (u_fifo_write.clear),
  .write_rst_n     (u_fifo_write.both_rst_n)
`endif
);
