// ============================================================================
// rja_bank_pin_assertions.sv
// Bank port inputs that change between clk_core edges
// ============================================================================

`timescale 1ns/1ps

module rja_bank_pin_assertions
  import rja_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic [BANKS-1:0]      host_take,
  input logic [BANKS-1:0]      lane_start,
  input logic [BANKS-1:0]      bank_free,
  input logic [BANKS-1:0]      start_lane,
  input logic                  host_write,
  input logic [7:0]            host_addr,
  input logic [1:0]            busy,
  input logic [1:0][5:0]       base,
  input logic [1:0][1:0]       word,
  input logic [1:0][5:0]       pose_base,
  input logic [1:0][7:0]       lmk_addr
);

  localparam int REPORTS = 20;

  int      at_edges      = 0;
  int      between_edges = 0;
  realtime last_edge     = -1.0;
  bit      armed         = 1'b0;

  // ==========================================================================
  // Next values of the bank port registers
  // ==========================================================================

  logic [BANKS-1:0]      men_next;
  logic [BANKS-1:0]      wen_next;
  logic [BANKS-1:0]      ren_next;
  logic [BANKS-1:0][7:0] addr_next;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      men_next[k] = host_take[k] | lane_start[k] | ~bank_free[k];
      wen_next[k] = host_take[k] & host_write;
      ren_next[k] = (host_take[k] & ~host_write) | lane_start[k] | ~bank_free[k];
    end
    for (int b = 0; b < 2; b++) begin
      if (host_take[BANK_POSE0 + b])
        addr_next[BANK_POSE0 + b] = host_addr;
      else if (busy[b])
        addr_next[BANK_POSE0 + b] = {base[b], word[b]};
      else
        addr_next[BANK_POSE0 + b] = {pose_base[start_lane[BANK_POSE0 + b]], 2'd0};
      if (host_take[BANK_LMK0 + b])
        addr_next[BANK_LMK0 + b] = host_addr;
      else
        addr_next[BANK_LMK0 + b] = lmk_addr[start_lane[BANK_LMK0 + b]];
    end
  end

  // ==========================================================================
  // Changes
  // ==========================================================================

  // Armed once the power-up reset has released the ports, since the reset
  // clears the inputs between edges on the way out of X
  always @(posedge clk) begin
    last_edge = $realtime;
    if (rst_n === 1'b1)
      armed = 1'b1;
  end

  function automatic void note_change(input string name, input int bank);
    if (!armed)
      return;
    if ($realtime == last_edge) begin
      at_edges++;
      return;
    end
    between_edges++;
    if (between_edges <= REPORTS)
      $error("bank pins: next value of %s[%0d] changed at %.2f ns, between clk_core edges (last edge at %.2f ns)",
             name, bank, $realtime, last_edge);
  endfunction

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    always @(men_next[k])
      note_change("bank_men", k);
    always @(wen_next[k])
      note_change("bank_wen", k);
    always @(ren_next[k])
      note_change("bank_ren", k);
    always @(addr_next[k])
      note_change("bank_addr", k);
  end

  final
    $display("bank pins: next values changed %0d times at clk_core edges and %0d times between them", at_edges,
             between_edges);

endmodule

// Reaches inside the design, so it runs only on the RTL
bind rja_bank_arbiter rja_bank_pin_assertions u_pin_assertions (.*);
