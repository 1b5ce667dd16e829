// ============================================================================
// rja_ahb_master.sv
// AHB-Lite master and bus of the testbench
// ============================================================================

`timescale 1ns/1ps

module rja_ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      core_cycle,
  output logic        hsel,
  output logic [13:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  localparam logic [1:0] OKAY  = 2'd0;
  localparam logic [1:0] ERROR = 2'd1;
  localparam logic [1:0] ABORT = 2'd2;

  localparam int SLOTS = 65536;

  localparam int SELECT_DEFAULT = 0;
  localparam int SELECT_DUT     = 1;
  localparam int SELECT_OTHER   = 2;

  typedef struct packed {
    logic [31:0] tag;
    logic [13:0] address;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        other;
    logic [3:0]  other_waits;
    logic [31:0] wdata;
    logic [3:0]  idle;
    logic [3:0]  busy;
  } request_t;

  // --------------------------------------------------------------------------
  // Settings and results
  // --------------------------------------------------------------------------

  real    skew           = 4.0;
  bit     checks_enabled = 0;
  bit     drive_in_reset = 0;
  int     wait_limit     = 400;

  int     failures       = 0;
  string  first_failure  = "";
  real    first_time     = 0.0;
  string  case_failure   = "";

  request_t request_queue [$];
  int       next_tag = 0;

  logic        response_done   [SLOTS];
  logic [1:0]  response_status [SLOTS];
  logic [31:0] response_data   [SLOTS];
  int          response_waits  [SLOTS];
  real         response_time   [SLOTS];
  longint      response_cycle  [SLOTS];
  logic        request_started [SLOTS];
  real         request_time    [SLOTS];

  longint fabric_cycle = 0;
  int     max_waits    = 0;
  bit     hung         = 0;

  function automatic void fail(string message);
    failures++;
    if (failures == 1) begin
      first_failure = message;
      first_time    = $realtime;
    end
    if (case_failure == "")
      case_failure = message;
    if (failures <= 20)
      $display("[%0t] ERROR ahb: %s", $time, message);
  endfunction

  // --------------------------------------------------------------------------
  // Request interface
  // --------------------------------------------------------------------------

  function automatic int post(logic [13:0] address, logic write, logic [31:0] wdata,
                              logic [2:0] size = 3'd2, logic [1:0] trans = NONSEQ,
                              int idle = 0, int busy = 0, bit other = 0, int other_waits = 0);
    request_t request;
    int       tag = next_tag;
    next_tag++;
    request.tag         = tag;
    request.address     = address;
    request.write       = write;
    request.size        = size;
    request.trans       = trans;
    request.other       = other;
    request.other_waits = 4'(other_waits);
    request.wdata       = wdata;
    request.idle        = 4'(idle);
    request.busy        = 4'(busy);
    response_done[tag % SLOTS]   = 0;
    request_started[tag % SLOTS] = 0;
    request_queue.push_back(request);
    return tag;
  endfunction

  function automatic logic done(int tag);
    return response_done[tag % SLOTS];
  endfunction

  function automatic logic [1:0] status(int tag);
    return response_status[tag % SLOTS];
  endfunction

  function automatic logic [31:0] data(int tag);
    return response_data[tag % SLOTS];
  endfunction

  function automatic int waits(int tag);
    return response_waits[tag % SLOTS];
  endfunction

  function automatic real finish_time(int tag);
    return response_time[tag % SLOTS];
  endfunction

  function automatic longint finish_cycle(int tag);
    return response_cycle[tag % SLOTS];
  endfunction

  function automatic logic started(int tag);
    return request_started[tag % SLOTS];
  endfunction

  function automatic bit idle_now();
    return request_queue.size() == 0 && !address_valid && !data_valid && !data_null && !data_other;
  endfunction

  task automatic wait_tag(int tag);
    wait (response_done[tag % SLOTS]);
  endtask

  task automatic wait_started(int tag);
    wait (request_started[tag % SLOTS]);
  endtask

  task automatic wait_idle();
    while (!idle_now())
      @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Bus multiplexer and the other slave
  // --------------------------------------------------------------------------

  int   bus_select  = SELECT_DEFAULT;
  logic other_ready = 1'b1;

  assign hready = (bus_select == SELECT_OTHER) ? other_ready :
                  (bus_select == SELECT_DUT)   ? hreadyout   : 1'b1;

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------

  // Outputs are read at the falling edge, where every value is settled and no
  // edge of either clock falls.
  logic        sample_ready     = 1'b1;
  logic        sample_resp      = 1'b0;
  logic [31:0] sample_rdata     = 32'h0;

  always @(negedge clk) begin
    sample_ready     = hready;
    sample_resp      = (bus_select == SELECT_DUT) ? hresp  : 1'b0;
    sample_rdata     = (bus_select == SELECT_DUT) ? hrdata : 32'h0;
    if (checks_enabled && !rst_n && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("HREADYOUT %b HRESP %b while rst_fabric_n is low", hreadyout, hresp));
    if (checks_enabled && rst_n && (bus_select == SELECT_DUT) && ($isunknown(hreadyout) || $isunknown(hresp)))
      fail("HREADYOUT or HRESP unknown in a data phase");
  end

  // --------------------------------------------------------------------------
  // Pipeline
  // --------------------------------------------------------------------------

  request_t address_slot;
  logic     address_valid = 0;
  int       address_idle  = 0;
  int       address_busy  = 0;
  int       address_kind  = 0;

  request_t data_slot;
  logic     data_valid  = 0;
  logic     data_null   = 0;
  logic     data_other  = 0;
  int       other_left  = 0;
  logic     error_first = 0;
  int       data_waits  = 0;

  localparam int KIND_NONE  = 0;
  localparam int KIND_IDLE  = 1;
  localparam int KIND_BUSY  = 2;
  localparam int KIND_REAL  = 3;

  int next_select = SELECT_DEFAULT;

  function automatic void complete(request_t request, logic [1:0] outcome, logic [31:0] read_data, int wait_count);
    int index = request.tag % SLOTS;
    response_status[index] = outcome;
    response_data[index]   = read_data;
    response_waits[index]  = wait_count;
    response_time[index]   = $realtime;
    response_cycle[index]  = core_cycle;
    response_done[index]   = 1;
  endfunction

  function automatic void abort_all();
    if (data_valid)
      complete(data_slot, ABORT, 32'h0, data_waits);
    if (address_valid)
      complete(address_slot, ABORT, 32'h0, 0);
    foreach (request_queue[i])
      complete(request_queue[i], ABORT, 32'h0, 0);
    request_queue.delete();
    data_valid    = 0;
    data_null     = 0;
    data_other    = 0;
    address_valid = 0;
    error_first   = 0;
  endfunction

  task automatic drive_idle();
    hsel   = 1'b0;
    htrans = IDLE;
    haddr  = 14'h0;
    hwrite = 1'b0;
    hsize  = 3'd2;
  endtask

  initial begin
    drive_idle();
    hwdata = 32'h0;
    forever begin
      @(posedge clk);
      fabric_cycle++;

      if (!rst_n && !drive_in_reset) begin
        abort_all();
        #(skew);
        bus_select   = SELECT_DEFAULT;
        address_kind = KIND_NONE;
        drive_idle();
        other_ready = 1'b1;
        continue;
      end

      // Data phase that ended at this edge
      if (data_valid) begin
        if (sample_ready) begin
          if (sample_resp && !error_first)
            fail($sformatf("ERROR response of one cycle at 0x%04h", data_slot.address));
          if (!sample_resp && error_first)
            fail($sformatf("ERROR response at 0x%04h ended with OKAY", data_slot.address));
          complete(data_slot, sample_resp ? ERROR : OKAY, sample_rdata, data_waits);
          if (data_waits > max_waits)
            max_waits = data_waits;
          data_valid  = 0;
          error_first = 0;
        end else if (sample_resp) begin
          if (error_first)
            fail($sformatf("first ERROR cycle repeated at 0x%04h", data_slot.address));
          error_first = 1;
        end else begin
          if (error_first)
            fail($sformatf("ERROR at 0x%04h not followed by its second cycle", data_slot.address));
          data_waits++;
          if (data_waits == wait_limit) begin
            fail($sformatf("transfer at 0x%04h still waiting after %0d cycles", data_slot.address, data_waits));
            hung = 1;
          end
        end
      end else if (data_null) begin
        if (!sample_ready || sample_resp)
          fail("IDLE or BUSY transfer not answered OKAY with no wait state");
        data_null = 0;
      end else if (data_other) begin
        if (sample_ready)
          data_other = 0;
        else
          other_left--;
      end

      // Address phase that ended at this edge
      next_select = bus_select;
      if (sample_ready) begin
        case (address_kind)
          KIND_REAL: begin
            if (address_slot.other) begin
              data_other = 1;
              other_left = int'(address_slot.other_waits);
            end else begin
              data_valid  = 1;
              data_slot   = address_slot;
              data_waits  = 0;
              error_first = 0;
            end
            address_valid = 0;
          end
          KIND_IDLE: begin
            address_idle--;
            data_null = 1;
            if (address_idle == 0 && address_slot.trans == IDLE) begin
              complete(address_slot, OKAY, 32'h0, 0);
              address_valid = 0;
            end
          end
          KIND_BUSY: begin
            address_busy--;
            data_null = 1;
          end
          default: ;
        endcase
        next_select = (address_kind == KIND_NONE) ? SELECT_DEFAULT :
                      (address_kind == KIND_REAL && address_slot.other) ? SELECT_OTHER : SELECT_DUT;
      end

      // The bus select changes after the edge, as the drivers do.
      #(skew);
      bus_select = next_select;

      // Next address phase
      if (!address_valid && request_queue.size() > 0) begin
        address_slot  = request_queue.pop_front();
        address_valid = 1;
        address_idle  = int'(address_slot.idle);
        if (address_slot.trans == IDLE && address_idle == 0)
          address_idle = 1;
        address_busy  = int'(address_slot.busy);
        request_started[address_slot.tag % SLOTS] = 1;
        request_time[address_slot.tag % SLOTS]    = $realtime;
      end

      if (!address_valid) begin
        address_kind = KIND_NONE;
        drive_idle();
      end else begin
        haddr  = address_slot.address;
        hwrite = address_slot.write;
        hsize  = address_slot.size;
        if (address_idle > 0) begin
          address_kind = KIND_IDLE;
          hsel   = 1'b1;
          htrans = IDLE;
        end else if (address_busy > 0) begin
          address_kind = KIND_BUSY;
          hsel   = 1'b1;
          htrans = BUSY;
        end else begin
          address_kind = KIND_REAL;
          hsel   = !address_slot.other;
          htrans = address_slot.trans;
        end
      end

      if (data_valid && data_slot.write)
        hwdata = data_slot.wdata;
      else if (data_other)
        hwdata = 32'hC0DE_0000 | 32'(other_left);
      other_ready = !(data_other && other_left > 0);
    end
  end

endmodule
