// ============================================================================
// rja_ahb_slave.sv
// AHB-Lite slave and fabric side of the handshake
// ============================================================================

module rja_ahb_slave
  import rja_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_usable,

  // AHB-Lite
  input  logic        hsel,
  input  logic [13:0] haddr,
  // SEQ and NONSEQ are treated alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // FIFO write side
  output logic        fifo_low,
  output logic        fifo_high,
  input  logic        fifo_low_ok,
  input  logic        fifo_high_ok,
  output logic        overflow_clear,
  input  logic        overflow,
  input  logic [6:0]  free_bursts,

  // Four-phase handshake with the compute side
  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [63:0] req_wdata,
  input  logic        ack,
  input  logic [63:0] rsp_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ERROR,
    LAUNCH,
    WAIT
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        in_reset;

  // Decode
  logic        start;
  logic        size_ok;
  logic        high;
  logic        reg_id;
  logic        reg_stat;
  logic        reg_core;
  logic        win_reg;
  logic        win_table;
  logic        win_fifo;
  logic        to_error;
  logic        to_core;
  logic [31:0] read_value;
  logic        overflow_shown;

  // Transfer in its data phase
  logic [11:0] core_addr;
  logic        core_write;
  logic        core_table;
  logic        wbuf_pending;
  logic        stat_pending;
  logic [31:0] wbuf;
  logic [31:0] rbuf;

  assign in_reset = ~core_usable;

  rja_sync2 u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  assign start     = hsel & htrans[1] & hready & (state == IDLE);
  assign size_ok   = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign high      = haddr[2];
  assign win_reg   = haddr[13:12] == 2'd0;
  assign win_table = haddr[13:12] == 2'd1 || haddr[13:12] == 2'd2;
  assign win_fifo  = haddr[13:12] == 2'd3;
  assign reg_id    = haddr[11:0] == 12'h000;
  assign reg_stat  = haddr[11:0] == 12'h008;
  assign reg_core  = haddr[11:0] == 12'h004
                   | haddr[11:0] == 12'h00C
                   | (haddr[11:7] == 5'b00010 && haddr[4:2] < 3'd6);

  assign fifo_low  = start & size_ok & win_fifo & hwrite & ~high & ~in_reset;
  assign fifo_high = start & size_ok & win_fifo & hwrite & high & ~in_reset;

  always_comb begin
    to_error = 1'b0;
    to_core  = 1'b0;
    if (!size_ok) begin
      to_error = 1'b1;
    end else if (win_reg) begin
      to_error = ~reg_id & ~reg_stat & (~reg_core | in_reset);
      to_core  = reg_core & ~in_reset;
    end else if (win_table) begin
      to_error = in_reset;
      to_core  = ~in_reset & (hwrite == high);
    end else begin
      to_error = ~hwrite | in_reset | (high ? ~fifo_high_ok : ~fifo_low_ok);
    end
  end

  // A read right behind a clearing write sees the clear of that write's
  // data phase. No set can fall in that cycle, since a set needs a beat.
  assign overflow_shown = overflow & ~overflow_clear;

  always_comb begin
    if (win_table) begin
      read_value = rbuf;
    end else if (reg_stat) begin
      read_value = {15'd0, in_reset, 7'd0, overflow_shown, 1'b0, in_reset ? 7'd0 : free_bursts};
    end else begin
      read_value = RJA_ID;
    end
  end

  // ==========================================================================
  // Zero-wait data phases
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wbuf_pending <= 1'b0;
      stat_pending <= 1'b0;
    end else begin
      wbuf_pending <= start & size_ok & win_table & hwrite & ~high & ~in_reset;
      stat_pending <= start & size_ok & win_reg & reg_stat & hwrite;
    end
  end

  assign overflow_clear = stat_pending & hwdata[8];

  // ==========================================================================
  // Response and handshake
  // ==========================================================================

  // The handshake is four-phase. A reset of either side only drops that
  // side's level, which the other side reads as a normal return to zero.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      hreadyout  <= 1'b1;
      hresp      <= 1'b0;
      req        <= 1'b0;
      core_addr  <= '0;
      core_write <= 1'b0;
      core_table <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hresp     <= 1'b0;
          hreadyout <= 1'b1;
          if (start && to_error) begin
            hresp     <= 1'b1;
            hreadyout <= 1'b0;
            state     <= ERROR;
          end else if (start && to_core) begin
            hreadyout  <= 1'b0;
            core_addr  <= haddr[13:2];
            core_write <= hwrite;
            core_table <= win_table;
            state      <= LAUNCH;
          end
        end
        ERROR: begin
          hreadyout <= 1'b1;
          state     <= IDLE;
        end
        LAUNCH: begin
          if (in_reset) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (!ack_sync) begin
            req   <= 1'b1;
            state <= WAIT;
          end
        end
        default: begin
          if (in_reset) begin
            req   <= 1'b0;
            hresp <= 1'b1;
            state <= ERROR;
          end else if (ack_sync) begin
            req       <= 1'b0;
            hreadyout <= 1'b1;
            state     <= IDLE;
          end
        end
      endcase
    end
  end

  // Request fields, written only while the handshake is idle
  always_ff @(posedge clk) begin
    if (state == LAUNCH && !in_reset && !ack_sync) begin
      req_addr            <= core_addr;
      req_write           <= core_write;
      req_wdata[63:32]    <= hwdata;
      req_wdata[31:0]     <= core_table ? wbuf : hwdata;
    end
  end

  // ==========================================================================
  // Read data and table buffers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start && !to_error && !to_core && !hwrite) begin
      hrdata <= read_value;
    end else if (state == WAIT && !in_reset && ack_sync) begin
      hrdata <= rsp_rdata[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wbuf <= '0;
      rbuf <= '0;
    end else if (in_reset) begin
      wbuf <= '0;
      rbuf <= '0;
    end else begin
      if (wbuf_pending) begin
        wbuf <= hwdata;
      end
      if (state == WAIT && ack_sync && core_table && !core_write) begin
        rbuf <= rsp_rdata[63:32];
      end
    end
  end

endmodule
