// ============================================================================
// rja_host_port.sv
// Compute side of the host request handshake
// ============================================================================

module rja_host_port
  import rja_pkg::*;
(
  input  logic              clk,
  input  logic              hold_n,
  input  logic              rst_n,
  input  logic              scan_en,

  // Four-phase handshake with the fabric side
  input  logic              req,
  input  logic [11:0]       req_addr,
  input  logic              req_write,
  input  logic [63:0]       req_wdata,
  output logic              ack,
  output logic [63:0]       rsp_rdata,

  // Compute-side registers
  output logic              run,
  input  logic [31:0]       obs_done,
  output logic              cam_write,
  output logic [1:0]        cam_index,
  output logic [2:0]        cam_field,
  input  logic [31:0]       cam_rdata,

  // Tables through the bank arbiter
  output logic              host_req,
  output logic [1:0]        host_bank,
  output logic [7:0]        host_addr,
  output logic              host_write,
  output logic [63:0]       host_wdata,
  input  logic              host_grant,
  input  logic              host_done,
  input  logic [BANKS-1:0][63:0] bank_q
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    TABLE,
    DONE
  } state_t;

  state_t      state;
  logic        req_sync;
  logic [11:0] addr;
  logic        is_table;
  logic        is_camera;
  logic        is_count;
  logic [31:0] reg_rdata;
  logic        request_load;
  logic        request_clk;
  logic        response_load;
  logic        response_clk;

  rja_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (hold_n),
    .d     (req),
    .q     (req_sync)
  );

  // ==========================================================================
  // Request fields, stable while req is high
  // ==========================================================================

  // The request and response words have no reset, so their gates open on a
  // load alone
  assign request_load = (state == IDLE) & req_sync;

  rja_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    addr       <= req_addr;
    host_write <= req_write;
    host_wdata <= req_wdata;
  end

  // Word address is HADDR[13:2]
  assign is_table  = addr[11:10] != 2'd0;
  assign is_camera = addr[6];
  assign is_count  = addr[1];
  assign cam_index = addr[4:3];
  assign cam_field = addr[2:0];
  assign cam_write = (state == DECODE) & ~is_table & is_camera & host_write;

  always_comb begin
    if (addr[11]) begin
      host_bank = {1'b1, addr[1]};
      host_addr = addr[9:2];
    end else begin
      host_bank = {1'b0, addr[3]};
      host_addr = {addr[9:4], addr[2:1]};
    end
  end

  always_comb begin
    if (is_camera) begin
      reg_rdata = cam_rdata;
    end else if (is_count) begin
      reg_rdata = obs_done;
    end else begin
      reg_rdata = {31'd0, run};
    end
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  always_ff @(posedge clk or negedge hold_n) begin
    if (!hold_n) begin
      state    <= IDLE;
      ack      <= 1'b0;
      host_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (is_table) begin
            host_req <= 1'b1;
            state    <= TABLE;
          end else begin
            ack   <= 1'b1;
            state <= DONE;
          end
        end
        TABLE: begin
          if (host_grant) begin
            host_req <= 1'b0;
          end
          if (host_done) begin
            ack   <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Response word
  // ==========================================================================

  assign response_load = ((state == DECODE) & ~is_table) | ((state == TABLE) & host_done);

  rja_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state == DECODE) begin
      rsp_rdata <= {32'd0, reg_rdata};
    end else begin
      rsp_rdata <= bank_q[host_bank];
    end
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (state == DECODE && !is_table && !is_camera && !is_count && host_write) begin
      run <= host_wdata[0];
    end
  end

endmodule
