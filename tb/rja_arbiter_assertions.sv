// ============================================================================
// rja_arbiter_assertions.sv
// Bank arbiter branches that no legal input reaches
// ============================================================================

`timescale 1ns/1ps

module rja_arbiter_assertions
  import rja_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic [BANKS-1:0]      conflict,
  input logic [BANKS-1:0]      host_take,
  input logic [BANKS-1:0][1:0] lane_cand
);

  // Both lanes waiting on a bank that starts a fetch
  assert property (@(posedge clk) disable iff (!rst_n) conflict == '0)
    else $error("bank arbiter: both lanes request bank(s) %b in one cycle, last_loser decides", conflict);

  // The host forced onto a landmark bank ahead of a waiting lane
  for (genvar b = BANK_LMK0; b <= BANK_LMK1; b++) begin : g_landmark
    assert property (@(posedge clk) disable iff (!rst_n) !(host_take[b] && |lane_cand[b]))
      else $error("bank arbiter: host forced onto landmark bank %0d while lane(s) %b wait", b - BANK_LMK0, lane_cand[b]);
  end

endmodule

// Reaches inside the design, so it is compiled only for RTL runs and never
// with the netlists.
bind rja_bank_arbiter rja_arbiter_assertions u_branch_assertions (.*);
