// ============================================================================
// rja_reset_control.sv
// Reset synchronizers and the FIFO clear handshake
// ============================================================================

module rja_reset_control (
  input  logic clk_core,
  input  logic clk_fabric,
  input  logic rst_core_n,
  input  logic rst_fabric_n,
  input  logic scan_mode,

  // Compute domain
  output logic core_rst_n,
  output logic core_edge_rst_n,
  output logic core_hold_n,
  output logic core_port_hold_n,
  output logic core_both_rst_n,
  output logic core_usable,
  output logic core_clear,

  // Fabric domain
  output logic fabric_hold_n,
  output logic fabric_both_rst_n,
  output logic fabric_usable,
  output logic fabric_clear
);

  // Clears the bank ports and the host port, and feeds the both-resets register
  /* verilator lint_off SYNCASYNCNET */
  logic       core_pin_n;
  /* verilator lint_on SYNCASYNCNET */
  logic       core_fabric_n;
  logic       core_both_q;
  logic       fabric_core_n;

  // Clear handshake
  logic       core_want_n;
  logic       core_live;
  logic       core_open;
  logic       core_busy;
  logic       core_port_open;
  logic [1:0] core_settle;
  logic       clear_ack;
  logic       request_sync;
  logic       fabric_open;
  logic       fabric_busy;
  logic [2:0] fabric_settle;
  logic       clear_request;
  logic       ack_sync;
  logic       want_sync_n;

  // ==========================================================================
  // Compute domain resets
  // ==========================================================================

  rja_reset_sync #(.ASYNC_ASSERT(1'b1)) u_core_rst (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  rja_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_edge (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_pin_n)
  );

  rja_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_fabric (
    .clk       (clk_core),
    .rst_in_n  (rst_fabric_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_fabric_n)
  );

  // Both resets together
  always_ff @(posedge clk_core) begin
    core_both_q <= core_pin_n | core_fabric_n;
  end

  assign core_edge_rst_n = core_pin_n;
  assign core_both_rst_n = scan_mode ? (rst_core_n | rst_fabric_n) : core_both_q;

  // ==========================================================================
  // Fabric domain resets
  // ==========================================================================

  rja_reset_sync #(.ASYNC_ASSERT(1'b0)) u_fabric_core (
    .clk       (clk_fabric),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_core_n)
  );

  // Low only while the fabric reset and the fabric's copy of the compute
  // reset are both asserted. Both inputs change just after a clk_fabric
  // edge, so the gate releases synchronously.
  assign fabric_both_rst_n = rst_fabric_n | fabric_core_n;

  // ==========================================================================
  // Compute side of the clear handshake
  // ==========================================================================

  // The compute reset asks for a clear, and the flag holds until the
  // compute side takes a request.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_want_n <= 1'b0;
      core_live   <= 1'b0;
    end else begin
      core_live <= 1'b1;
      if (core_clear) begin
        core_want_n <= 1'b1;
      end
    end
  end

  // The compute reset clears the synchronizer and the acknowledge, which
  // only makes the compute side wait: its flag holds it until it takes a
  // request that it sees after the release.
  rja_sync2 u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (clear_request),
    .q     (request_sync)
  );

  assign core_busy  = ~core_want_n | request_sync | clear_ack;
  assign core_clear = core_live & request_sync & ~clear_ack & ~core_open;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_ack <= 1'b0;
    end else if (core_clear) begin
      clear_ack <= 1'b1;
    end else if (!request_sync) begin
      clear_ack <= 1'b0;
    end
  end

  // The write pointer synchronizer and the host port are held from the
  // first edge of a sequence to its end. Entries are offered again two
  // edges after the release, once the synchronizer holds a sampled pointer.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_open <= 1'b0;
    end else begin
      core_open <= ~core_busy;
    end
  end

  assign core_hold_n = scan_mode ? (rst_core_n & rst_fabric_n) : core_open;

  // Hold of the host port, whose request reaches the table banks' pins.
  // The compute reset clears core_open between edges, so the port takes
  // the hold through a synchronizer, and the compute reset through the
  // edge-asserted copy alone.
  rja_sync2 u_port_sync (
    .clk   (clk_core),
    .rst_n (core_pin_n),
    .d     (core_open),
    .q     (core_port_open)
  );

  assign core_port_hold_n = scan_mode ? (rst_core_n & rst_fabric_n) : core_port_open;

  always_ff @(posedge clk_core or negedge core_hold_n) begin
    if (!core_hold_n) begin
      core_settle <= '0;
    end else begin
      core_settle <= {core_settle[0], 1'b1};
    end
  end

  assign core_usable = core_settle[1];

  // ==========================================================================
  // Fabric side of the clear handshake
  // ==========================================================================

  // Reset to zero, which asks for a clear, so a fabric reset alone also
  // takes the compute side's flag as set
  rja_sync2 u_want_sync (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (core_want_n),
    .q     (want_sync_n)
  );

  rja_sync2 u_ack_sync (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (clear_ack),
    .q     (ack_sync)
  );

  assign fabric_busy  = ~want_sync_n | clear_request | ack_sync;
  assign fabric_clear = clear_request & ack_sync & ~fabric_open;

  // The fabric reset raises the request and holds it up, so that it never
  // falls toward idle ahead of the compute side's acknowledge. Otherwise a
  // request is raised with the handshake idle, and falls once the write
  // pointer has been cleared under the compute side's hold.
  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      clear_request <= 1'b1;
    end else if (fabric_clear) begin
      clear_request <= 1'b0;
    end else if (!want_sync_n && !ack_sync) begin
      clear_request <= 1'b1;
    end
  end

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      fabric_open <= 1'b0;
    end else begin
      fabric_open <= ~fabric_busy;
    end
  end

  assign fabric_hold_n = scan_mode ? (rst_core_n & rst_fabric_n) : fabric_open;

  // The free count needs two edges after the release and one more to reach
  // the status and the space decision.
  always_ff @(posedge clk_fabric or negedge fabric_hold_n) begin
    if (!fabric_hold_n) begin
      fabric_settle <= '0;
    end else begin
      fabric_settle <= {fabric_settle[1:0], 1'b1};
    end
  end

  // The synchronized flag refuses access one edge ahead of fabric_open
  assign fabric_usable = fabric_settle[2] & want_sync_n;

endmodule
