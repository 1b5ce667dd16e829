// ============================================================================
// rja_fifo_read.sv
// Read side of the observation FIFO
// ============================================================================

module rja_fifo_read
  import rja_pkg::*;
(
  input  logic                     clk,
  input  logic                     hold_n,
  input  logic                     both_rst_n,
  input  logic                     usable,
  input  logic                     clear,

  // Pointers across the clock boundary
  input  logic [FIFO_PTR_BITS-1:0] wptr_gray,
  output logic [FIFO_PTR_BITS-1:0] rptr_gray,

  // Dispatcher
  input  logic                     pop,
  output logic                     ready,

  // Read ports of both halves
  output logic [7:0]               read_addr
);

  logic [FIFO_PTR_BITS-1:0] wptr_sync;
  logic [FIFO_PTR_BITS-1:0] wptr_bin;
  logic [FIFO_PTR_BITS-1:0] rptr;
  logic [FIFO_PTR_BITS-1:0] rptr_next;

  rja_sync2 #(.WIDTH(FIFO_PTR_BITS)) u_wptr_sync (
    .clk   (clk),
    .rst_n (hold_n),
    .d     (wptr_gray),
    .q     (wptr_sync)
  );

  always_comb begin
    wptr_bin[FIFO_PTR_BITS-1] = wptr_sync[FIFO_PTR_BITS-1];
    for (int i = FIFO_PTR_BITS - 2; i >= 0; i--) begin
      wptr_bin[i] = wptr_bin[i+1] ^ wptr_sync[i];
    end
  end

  assign rptr_next = rptr + {{(FIFO_PTR_BITS-1){1'b0}}, pop};

  // The head entry is read on every cycle that it exists, so that a pop
  // finds it in the capture row two cycles later. The same register drives
  // the read enable of both macros.
  always_ff @(posedge clk or negedge hold_n) begin
    if (!hold_n) begin
      rptr  <= '0;
      ready <= 1'b0;
    end else begin
      rptr  <= rptr_next;
      ready <= usable & (wptr_bin != rptr_next);
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= rptr_next[7:0];
  end

  // The copy seen by the fabric side freezes during a hold and is cleared
  // when the compute side takes a clear request, while the fabric side holds
  // its synchronizer.
  always_ff @(posedge clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      rptr_gray <= '0;
    end else if (clear) begin
      rptr_gray <= '0;
    end else if (hold_n) begin
      rptr_gray <= rptr ^ (rptr >> 1);
    end
  end

endmodule
