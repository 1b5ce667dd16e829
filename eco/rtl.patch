diff -ruN a/rtl/inverell_rja.sv b/rtl/inverell_rja.sv
--- a/rtl/inverell_rja.sv
+++ b/rtl/inverell_rja.sv
@@ -53,9 +53,12 @@
   logic core_hold_n;
   /* verilator lint_on SYNCASYNCNET */
   logic core_both_rst_n;
-  logic fabric_core_rst_n;
-  logic fabric_ptr_rst_n;
+  logic core_usable;
+  logic core_clear;
   logic fabric_hold_n;
+  logic fabric_both_rst_n;
+  logic fabric_usable;
+  logic fabric_clear;
 
   // FIFO
   logic                     fifo_low;
@@ -143,9 +146,12 @@
     .core_edge_rst_n   (core_edge_rst_n),
     .core_hold_n       (core_hold_n),
     .core_both_rst_n   (core_both_rst_n),
-    .fabric_core_rst_n (fabric_core_rst_n),
-    .fabric_ptr_rst_n  (fabric_ptr_rst_n),
-    .fabric_hold_n     (fabric_hold_n)
+    .core_usable       (core_usable),
+    .core_clear        (core_clear),
+    .fabric_hold_n     (fabric_hold_n),
+    .fabric_both_rst_n (fabric_both_rst_n),
+    .fabric_usable     (fabric_usable),
+    .fabric_clear      (fabric_clear)
   );
 
   // ==========================================================================
@@ -155,7 +161,7 @@
   rja_ahb_slave u_ahb_slave (
     .clk            (clk_fabric),
     .rst_n          (rst_fabric_n),
-    .core_rst_n     (fabric_core_rst_n),
+    .core_usable    (fabric_usable),
     .hsel           (ahb_hsel),
     .haddr          (ahb_haddr),
     .htrans         (ahb_htrans),
@@ -184,9 +190,10 @@
   rja_fifo_write u_fifo_write (
     .clk            (clk_fabric),
     .rst_n          (rst_fabric_n),
-    .ptr_rst_n      (fabric_ptr_rst_n),
+    .both_rst_n     (fabric_both_rst_n),
     .hold_n         (fabric_hold_n),
-    .core_rst_n     (fabric_core_rst_n),
+    .usable         (fabric_usable),
+    .clear          (fabric_clear),
     .low_beat       (fifo_low),
     .high_beat      (fifo_high),
     .low_ok         (fifo_low_ok),
@@ -235,6 +242,8 @@
     .clk        (clk_core),
     .hold_n     (core_hold_n),
     .both_rst_n (core_both_rst_n),
+    .usable     (core_usable),
+    .clear      (core_clear),
     .wptr_gray  (wptr_gray),
     .rptr_gray  (rptr_gray),
     .pop        (fifo_pop),
diff -ruN a/rtl/rja_ahb_slave.sv b/rtl/rja_ahb_slave.sv
--- a/rtl/rja_ahb_slave.sv
+++ b/rtl/rja_ahb_slave.sv
@@ -8,7 +8,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        core_rst_n,
+  input  logic        core_usable,
 
   // AHB-Lite
   input  logic        hsel,
@@ -77,7 +77,7 @@
   logic [31:0] wbuf;
   logic [31:0] rbuf;
 
-  assign in_reset = ~core_rst_n;
+  assign in_reset = ~core_usable;
 
   rja_sync2 u_ack_sync (
     .clk   (clk),
@@ -125,7 +125,7 @@
     if (win_table) begin
       read_value = rbuf;
     end else if (reg_stat) begin
-      read_value = {15'd0, in_reset, 7'd0, overflow, 1'b0, free_bursts};
+      read_value = {15'd0, in_reset, 7'd0, overflow, 1'b0, in_reset ? 7'd0 : free_bursts};
     end else begin
       read_value = RJA_ID;
     end
diff -ruN a/rtl/rja_fifo_read.sv b/rtl/rja_fifo_read.sv
--- a/rtl/rja_fifo_read.sv
+++ b/rtl/rja_fifo_read.sv
@@ -9,6 +9,8 @@
   input  logic                     clk,
   input  logic                     hold_n,
   input  logic                     both_rst_n,
+  input  logic                     usable,
+  input  logic                     clear,
 
   // Pointers across the clock boundary
   input  logic [FIFO_PTR_BITS-1:0] wptr_gray,
@@ -52,7 +54,7 @@
       ready <= 1'b0;
     end else begin
       rptr  <= rptr_next;
-      ready <= wptr_bin != rptr_next;
+      ready <= usable & (wptr_bin != rptr_next);
     end
   end
 
@@ -60,12 +62,14 @@
     read_addr <= rptr_next[7:0];
   end
 
-  // The copy seen by the fabric side freezes during a hold and takes the
-  // cleared pointer at the first edge after it, while the fabric side still
-  // holds its synchronizer.
+  // The copy seen by the fabric side freezes during a hold and is cleared
+  // when the compute side takes a clear request, while the fabric side holds
+  // its synchronizer.
   always_ff @(posedge clk or negedge both_rst_n) begin
     if (!both_rst_n) begin
       rptr_gray <= '0;
+    end else if (clear) begin
+      rptr_gray <= '0;
     end else if (hold_n) begin
       rptr_gray <= rptr ^ (rptr >> 1);
     end
diff -ruN a/rtl/rja_fifo_write.sv b/rtl/rja_fifo_write.sv
--- a/rtl/rja_fifo_write.sv
+++ b/rtl/rja_fifo_write.sv
@@ -8,9 +8,10 @@
 (
   input  logic                     clk,
   input  logic                     rst_n,
-  input  logic                     ptr_rst_n,
+  input  logic                     both_rst_n,
   input  logic                     hold_n,
-  input  logic                     core_rst_n,
+  input  logic                     usable,
+  input  logic                     clear,
 
   // Address phase of a FIFO beat
   input  logic                     low_beat,
@@ -64,7 +65,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       held <= 1'b0;
-    end else if (!core_rst_n) begin
+    end else if (!usable) begin
       held <= 1'b0;
     end else if (high_take) begin
       held <= 1'b0;
@@ -106,8 +107,14 @@
   assign used_next = wptr_next - rptr_bin;
   assign free_next = 9'(FIFO_DEPTH) - used_next;
 
-  always_ff @(posedge clk or negedge ptr_rst_n) begin
-    if (!ptr_rst_n) begin
+  // Cleared by the clear sequence alone, while the compute side holds its
+  // synchronizer
+  always_ff @(posedge clk or negedge both_rst_n) begin
+    if (!both_rst_n) begin
+      wptr        <= '0;
+      full        <= 1'b0;
+      free_bursts <= 7'(FIFO_DEPTH / 4);
+    end else if (clear) begin
       wptr        <= '0;
       full        <= 1'b0;
       free_bursts <= 7'(FIFO_DEPTH / 4);
@@ -119,8 +126,10 @@
   end
 
   // The pointer moves to the compute side at the write edge of the high half
-  always_ff @(posedge clk or negedge ptr_rst_n) begin
-    if (!ptr_rst_n) begin
+  always_ff @(posedge clk or negedge both_rst_n) begin
+    if (!both_rst_n) begin
+      wptr_gray <= '0;
+    end else if (clear) begin
       wptr_gray <= '0;
     end else if (hi_write) begin
       wptr_gray <= wptr ^ (wptr >> 1);
@@ -131,21 +140,24 @@
   // Macro write ports
   // ==========================================================================
 
-  always_ff @(posedge clk or negedge ptr_rst_n) begin
-    if (!ptr_rst_n) begin
+  // A beat whose data phase a fabric reset cuts is never written. The
+  // write enables themselves change only at a clock edge.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       lo_pending <= 1'b0;
       hi_pending <= 1'b0;
-      lo_write   <= 1'b0;
-      hi_write   <= 1'b0;
     end else begin
       lo_pending <= low_take;
       hi_pending <= high_take;
-      lo_write   <= lo_pending;
-      hi_write   <= hi_pending;
     end
   end
 
   always_ff @(posedge clk) begin
+    lo_write <= lo_pending;
+    hi_write <= hi_pending;
+  end
+
+  always_ff @(posedge clk) begin
     if (low_take) begin
       lo_addr <= wptr[7:0];
     end
diff -ruN a/rtl/rja_reset_control.sv b/rtl/rja_reset_control.sv
--- a/rtl/rja_reset_control.sv
+++ b/rtl/rja_reset_control.sv
@@ -1,6 +1,6 @@
 // ============================================================================
 // rja_reset_control.sv
-// Reset synchronizers and cross-domain reset copies
+// Reset synchronizers and the FIFO clear handshake
 // ============================================================================
 
 module rja_reset_control (
@@ -15,26 +15,41 @@
   output logic core_edge_rst_n,
   output logic core_hold_n,
   output logic core_both_rst_n,
+  output logic core_usable,
+  output logic core_clear,
 
   // Fabric domain
-  output logic fabric_core_rst_n,
-  output logic fabric_ptr_rst_n,
-  output logic fabric_hold_n
+  output logic fabric_hold_n,
+  output logic fabric_both_rst_n,
+  output logic fabric_usable,
+  output logic fabric_clear
 );
 
   // Clears the bank ports and also feeds the hold register
   /* verilator lint_off SYNCASYNCNET */
-  logic core_pin_n;
+  logic       core_pin_n;
   /* verilator lint_on SYNCASYNCNET */
-  logic core_fabric_n;
-  logic fabric_pin_n;
-  logic core_hold_q;
-  logic core_both_q;
-  logic fabric_ptr_q;
-  logic fabric_hold_q;
+  logic       core_fabric_n;
+  logic       core_both_q;
+  logic       fabric_core_n;
+
+  // Clear handshake
+  logic       core_want_n;
+  logic       core_live;
+  logic       core_open;
+  logic       core_busy;
+  logic [1:0] core_settle;
+  logic       clear_ack;
+  logic       request_sync;
+  logic       fabric_open;
+  logic       fabric_busy;
+  logic [2:0] fabric_settle;
+  logic       clear_request;
+  logic       ack_sync;
+  logic       want_sync_n;
 
   // ==========================================================================
-  // Compute domain
+  // Compute domain resets
   // ==========================================================================
 
   rja_reset_sync #(.ASYNC_ASSERT(1'b1)) u_core_rst (
@@ -58,46 +73,151 @@
     .rst_out_n (core_fabric_n)
   );
 
-  // Either reset, and both resets together
+  // Both resets together
   always_ff @(posedge clk_core) begin
-    core_hold_q <= core_pin_n & core_fabric_n;
     core_both_q <= core_pin_n | core_fabric_n;
   end
 
   assign core_edge_rst_n = core_pin_n;
-  assign core_hold_n     = scan_mode ? (rst_core_n & rst_fabric_n) : core_hold_q;
   assign core_both_rst_n = scan_mode ? (rst_core_n | rst_fabric_n) : core_both_q;
 
   // ==========================================================================
-  // Fabric domain
+  // Fabric domain resets
   // ==========================================================================
 
   rja_reset_sync #(.ASYNC_ASSERT(1'b0)) u_fabric_core (
     .clk       (clk_fabric),
     .rst_in_n  (rst_core_n),
     .scan_mode (scan_mode),
-    .rst_out_n (fabric_core_rst_n)
+    .rst_out_n (fabric_core_n)
   );
 
-  rja_reset_sync #(.ASYNC_ASSERT(1'b0)) u_fabric_edge (
-    .clk       (clk_fabric),
-    .rst_in_n  (rst_fabric_n),
-    .scan_mode (scan_mode),
-    .rst_out_n (fabric_pin_n)
+  // Low only while the fabric reset and the fabric's copy of the compute
+  // reset are both asserted. Both inputs change just after a clk_fabric
+  // edge, so the gate releases synchronously.
+  assign fabric_both_rst_n = rst_fabric_n | fabric_core_n;
+
+  // ==========================================================================
+  // Compute side of the clear handshake
+  // ==========================================================================
+
+  // The compute reset asks for a clear, and the flag holds until the
+  // compute side takes a request.
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      core_want_n <= 1'b0;
+      core_live   <= 1'b0;
+    end else begin
+      core_live <= 1'b1;
+      if (core_clear) begin
+        core_want_n <= 1'b1;
+      end
+    end
+  end
+
+  // The compute reset clears the synchronizer and the acknowledge, which
+  // only makes the compute side wait: its flag holds it until it takes a
+  // request that it sees after the release.
+  rja_sync2 u_request_sync (
+    .clk   (clk_core),
+    .rst_n (core_rst_n),
+    .d     (clear_request),
+    .q     (request_sync)
   );
 
-  // The write pointer is cleared two fabric edges into a fabric reset, when
-  // the compute side (four compute edges at the nominal clocks) already
-  // holds its copy, and is released with the pin so that a write in the
-  // first cycle after the reset counts. The read pointer copy stays held
-  // until the compute side has moved its pointer to zero at the end of its
-  // own hold.
-  always_ff @(posedge clk_fabric) begin
-    fabric_ptr_q  <= fabric_core_rst_n & (rst_fabric_n | fabric_pin_n);
-    fabric_hold_q <= fabric_core_rst_n & fabric_pin_n;
+  assign core_busy  = ~core_want_n | request_sync | clear_ack;
+  assign core_clear = core_live & request_sync & ~clear_ack & ~core_open;
+
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      clear_ack <= 1'b0;
+    end else if (core_clear) begin
+      clear_ack <= 1'b1;
+    end else if (!request_sync) begin
+      clear_ack <= 1'b0;
+    end
+  end
+
+  // The write pointer synchronizer and the host port are held from the
+  // first edge of a sequence to its end. Entries are offered again two
+  // edges after the release, once the synchronizer holds a sampled pointer.
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      core_open <= 1'b0;
+    end else begin
+      core_open <= ~core_busy;
+    end
+  end
+
+  assign core_hold_n = scan_mode ? (rst_core_n & rst_fabric_n) : core_open;
+
+  always_ff @(posedge clk_core or negedge core_hold_n) begin
+    if (!core_hold_n) begin
+      core_settle <= '0;
+    end else begin
+      core_settle <= {core_settle[0], 1'b1};
+    end
+  end
+
+  assign core_usable = core_settle[1];
+
+  // ==========================================================================
+  // Fabric side of the clear handshake
+  // ==========================================================================
+
+  // Reset to zero, which asks for a clear, so a fabric reset alone also
+  // takes the compute side's flag as set
+  rja_sync2 u_want_sync (
+    .clk   (clk_fabric),
+    .rst_n (rst_fabric_n),
+    .d     (core_want_n),
+    .q     (want_sync_n)
+  );
+
+  rja_sync2 u_ack_sync (
+    .clk   (clk_fabric),
+    .rst_n (rst_fabric_n),
+    .d     (clear_ack),
+    .q     (ack_sync)
+  );
+
+  assign fabric_busy  = ~want_sync_n | clear_request | ack_sync;
+  assign fabric_clear = clear_request & ack_sync & ~fabric_open;
+
+  // The fabric reset raises the request and holds it up, so that it never
+  // falls toward idle ahead of the compute side's acknowledge. Otherwise a
+  // request is raised with the handshake idle, and falls once the write
+  // pointer has been cleared under the compute side's hold.
+  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
+    if (!rst_fabric_n) begin
+      clear_request <= 1'b1;
+    end else if (fabric_clear) begin
+      clear_request <= 1'b0;
+    end else if (!want_sync_n && !ack_sync) begin
+      clear_request <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
+    if (!rst_fabric_n) begin
+      fabric_open <= 1'b0;
+    end else begin
+      fabric_open <= ~fabric_busy;
+    end
+  end
+
+  assign fabric_hold_n = scan_mode ? (rst_core_n & rst_fabric_n) : fabric_open;
+
+  // The free count needs two edges after the release and one more to reach
+  // the status and the space decision.
+  always_ff @(posedge clk_fabric or negedge fabric_hold_n) begin
+    if (!fabric_hold_n) begin
+      fabric_settle <= '0;
+    end else begin
+      fabric_settle <= {fabric_settle[1:0], 1'b1};
+    end
   end
 
-  assign fabric_ptr_rst_n = scan_mode ? (rst_core_n & rst_fabric_n) : fabric_ptr_q;
-  assign fabric_hold_n    = scan_mode ? (rst_core_n & rst_fabric_n) : fabric_hold_q;
+  assign fabric_usable = fabric_settle[2];
 
 endmodule
