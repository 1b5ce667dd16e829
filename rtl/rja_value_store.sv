// ============================================================================
// rja_value_store.sv
// Value registers and their copies for one unit
// ============================================================================

module rja_value_store
  import rja_schedule_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = 4,
  parameter int UNIT             = 0,
  parameter int UNIT_REPLICAS    = 2
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic [UNIT_REPLICAS-1:0] advance,
  // Every unit gets the whole write vector and result buses and takes its own part
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     copy_shift,
  input  logic [VALUES-1:0]        value_write,
  input  logic [BUS_BITS-1:0]      mult_result [LANE_MULTIPLIERS],
  input  logic [BUS_BITS-1:0]      unit_value [VALUES],
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BUS_BITS-1:0]      source [SOURCE_MAX]
);

  localparam int V = LANE_MULTIPLIERS - MULT_MIN;

  function automatic bit has_copies();
    for (int v = 0; v < VALUES; v++) begin
      if (VALUE_UNIT[v] == UNIT && value_copies(V, v) > 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int local_index(int value);
    int count;
    count = 0;
    for (int v = 0; v < value; v++) begin
      if (VALUE_UNIT[v] == UNIT) begin
        count++;
      end
    end
    return count;
  endfunction

  // Copies move one place at every interval boundary
  /* verilator lint_off UNUSEDSIGNAL */
  logic shift_clk;
  /* verilator lint_on UNUSEDSIGNAL */

  if (has_copies()) begin : g_shift_gate
    rja_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance[0] & copy_shift),
      .test_enable (scan_en),
      .gated_clk   (shift_clk)
    );
  end else begin : g_no_shift
    assign shift_clk = 1'b0;
  end

  for (genvar v = 0; v < VALUES; v++) begin : g_value
    if (VALUE_UNIT[v] == UNIT) begin : g_owned
      localparam int BITS   = VALUE_BITS[v];
      localparam int COPIES = value_copies(V, v);

      logic            write_clk;
      logic [BITS-1:0] written_q;
      logic [BITS-1:0] next;
      logic [BITS-1:0] copy [COPIES];

      if (value_mult(V, v) >= 0) begin : g_mult
        assign next = mult_result[value_mult(V, v)][BITS-1:0];
      end else begin : g_unit
        assign next = unit_value[v][BITS-1:0];
      end

      rja_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance[local_index(v) % UNIT_REPLICAS] & value_write[v]),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
      );

      always_ff @(posedge write_clk) begin
        written_q <= next;
      end

      assign copy[0] = written_q;

      for (genvar k = 1; k < COPIES; k++) begin : g_copy
        logic [BITS-1:0] moved_q;

        always_ff @(posedge shift_clk) begin
          moved_q <= copy[k - 1];
        end

        assign copy[k] = moved_q;
      end
    end
  end

  // Sources on the lane bus, extended to the bus width
  for (genvar i = 0; i < SOURCE_MAX; i++) begin : g_source
    localparam int ITEM = source_item(V, i);
    if (i < SOURCES[V] && source_kind(V, i) == 0 && VALUE_UNIT[ITEM] == UNIT) begin : g_drive
      localparam int BITS = VALUE_BITS[ITEM];
      logic [BITS-1:0] held;
      assign held = g_value[ITEM].g_owned.copy[source_index(V, i)];
      if (VALUE_SIGNED[ITEM]) begin : g_signed
        assign source[i] = BUS_BITS'($signed(held));
      end else begin : g_unsigned
        assign source[i] = BUS_BITS'(held);
      end
    end else begin : g_none
      assign source[i] = '0;
    end
  end

endmodule
