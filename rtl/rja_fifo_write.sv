// ============================================================================
// rja_fifo_write.sv
// Write side of the observation FIFO
// ============================================================================

module rja_fifo_write
  import rja_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     both_rst_n,
  input  logic                     hold_n,
  input  logic                     usable,
  input  logic                     clear,

  // Address phase of a FIFO beat
  input  logic                     low_beat,
  input  logic                     high_beat,
  output logic                     low_ok,
  output logic                     high_ok,

  // Data phase
  input  logic [31:0]              hwdata,

  // Status
  input  logic                     overflow_clear,
  output logic                     overflow,
  output logic [6:0]               free_bursts,

  // Pointers across the clock boundary
  input  logic [FIFO_PTR_BITS-1:0] rptr_gray,
  output logic [FIFO_PTR_BITS-1:0] wptr_gray,

  // Write ports of both halves
  output logic                     lo_write,
  output logic [7:0]               lo_addr,
  output logic [31:0]              lo_din,
  output logic                     hi_write,
  output logic [7:0]               hi_addr,
  output logic [31:0]              hi_din
);

  logic                     held;
  logic                     full;
  logic                     lo_pending;
  logic                     hi_pending;
  logic                     low_take;
  logic                     high_take;
  logic [FIFO_PTR_BITS-1:0] wptr;
  logic [FIFO_PTR_BITS-1:0] wptr_next;
  logic [FIFO_PTR_BITS-1:0] rptr_sync;
  logic [FIFO_PTR_BITS-1:0] rptr_bin;
  logic [FIFO_PTR_BITS-1:0] used_next;
  logic [FIFO_PTR_BITS-1:0] free_next;

  // ==========================================================================
  // Space decision
  // ==========================================================================

  assign low_ok    = held | ~full;
  assign high_ok   = held;
  assign low_take  = low_beat & low_ok;
  assign high_take = high_beat & held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (!usable) begin
      held <= 1'b0;
    end else if (high_take) begin
      held <= 1'b0;
    end else if (low_beat) begin
      held <= low_ok;
    end
  end

  // Set wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (low_beat && !low_ok) begin
      overflow <= 1'b1;
    end else if (overflow_clear) begin
      overflow <= 1'b0;
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  rja_sync2 #(.WIDTH(FIFO_PTR_BITS)) u_rptr_sync (
    .clk   (clk),
    .rst_n (hold_n),
    .d     (rptr_gray),
    .q     (rptr_sync)
  );

  always_comb begin
    rptr_bin[FIFO_PTR_BITS-1] = rptr_sync[FIFO_PTR_BITS-1];
    for (int i = FIFO_PTR_BITS - 2; i >= 0; i--) begin
      rptr_bin[i] = rptr_bin[i+1] ^ rptr_sync[i];
    end
  end

  assign wptr_next = wptr + {{(FIFO_PTR_BITS-1){1'b0}}, high_take};
  assign used_next = wptr_next - rptr_bin;
  assign free_next = 9'(FIFO_DEPTH) - used_next;

  // Cleared by the clear sequence alone, while the compute side holds its
  // synchronizer
  always_ff @(posedge clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      wptr        <= '0;
      full        <= 1'b0;
      free_bursts <= 7'(FIFO_DEPTH / 4);
    end else if (clear) begin
      wptr        <= '0;
      full        <= 1'b0;
      free_bursts <= 7'(FIFO_DEPTH / 4);
    end else begin
      wptr        <= wptr_next;
      full        <= used_next[FIFO_PTR_BITS-1];
      free_bursts <= 7'(free_next >> 2);
    end
  end

  // The pointer moves to the compute side at the write edge of the high half
  always_ff @(posedge clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      wptr_gray <= '0;
    end else if (clear) begin
      wptr_gray <= '0;
    end else if (hi_write) begin
      wptr_gray <= wptr ^ (wptr >> 1);
    end
  end

  // ==========================================================================
  // Macro write ports
  // ==========================================================================

  // A beat whose data phase a fabric reset cuts is never written. The
  // write enables themselves change only at a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lo_pending <= 1'b0;
      hi_pending <= 1'b0;
    end else begin
      lo_pending <= low_take;
      hi_pending <= high_take;
    end
  end

  always_ff @(posedge clk) begin
    lo_write <= lo_pending;
    hi_write <= hi_pending;
  end

  always_ff @(posedge clk) begin
    if (low_take) begin
      lo_addr <= wptr[7:0];
    end
    if (high_take) begin
      hi_addr <= wptr[7:0];
    end
    if (lo_pending) begin
      lo_din <= hwdata;
    end
    if (hi_pending) begin
      hi_din <= hwdata;
    end
  end

endmodule
