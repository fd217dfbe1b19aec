module ahb_master
  import ledge_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  int          core_cycle,
  output logic        hsel,
  output logic        hwrite,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int WAIT_LIMIT = 400;
  localparam real DRIVE_NS = 1.0;

  bit busy = 1'b0;
  int start_cycle = 0;
  int end_cycle = 0;
  int transfers = 0;
  int transfer_cycles = 0;

  initial begin
    hsel = 1'b0;
    hwrite = 1'b0;
    haddr = 16'h0;
    htrans = 2'b00;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = 32'h0;
  end

  // requests are served in order by one process, so the transfer sequence exists once
  localparam int SLOTS = 8;
  bit request_write [0:SLOTS-1];
  logic [1:0] request_trans [0:SLOTS-1];
  logic request_select [0:SLOTS-1];
  logic [2:0] request_burst [0:SLOTS-1];
  logic [15:0] request_address [0:SLOTS-1];
  logic [31:0] request_wdata [0:SLOTS-1];
  logic [2:0] request_size [0:SLOTS-1];
  logic [31:0] result_rdata [0:SLOTS-1];
  bit result_error [0:SLOTS-1];
  bit result_dropped [0:SLOTS-1];
  int issued = 0;
  int served = 0;

  // transfer kind of the next calls: NONSEQ, selected, single
  logic [1:0] trans_kind = 2'b10;
  logic select = 1'b1;
  logic [2:0] burst = 3'd0;
  event issued_event;
  event served_event;

  // the address phase starts at the first rising edge after the call
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error, output bit dropped);
    int ticket;
    ticket = issued;
    request_write[ticket % SLOTS] = write;
    request_address[ticket % SLOTS] = address;
    request_wdata[ticket % SLOTS] = wdata;
    request_size[ticket % SLOTS] = size;
    request_trans[ticket % SLOTS] = trans_kind;
    request_select[ticket % SLOTS] = select;
    request_burst[ticket % SLOTS] = burst;
    issued = issued + 1;
    -> issued_event;
    while (served <= ticket) begin
      @(served_event);
    end
    rdata = result_rdata[ticket % SLOTS];
    error = result_error[ticket % SLOTS];
    dropped = result_dropped[ticket % SLOTS];
  endtask

  // outputs change 1 ns after the rising edge, clear of any clock buffering inside the design,
  // and the slave's outputs are read at the falling edge
  initial begin : server
    int slot;
    int waits;
    bit error_first;
    logic [15:0] address;
    forever begin
      while (served >= issued) begin
        @(issued_event);
      end
      slot = served % SLOTS;
      address = request_address[slot];
      busy = 1'b1;
      @(posedge clk);
      #(DRIVE_NS);
      start_cycle = core_cycle;
      hsel = request_select[slot];
      htrans = request_trans[slot];
      haddr = address;
      hwrite = request_write[slot];
      hsize = request_size[slot];
      hburst = request_burst[slot];
      hprot = 4'b0011;

      // address phase
      waits = 0;
      @(negedge clk);
      while (!hreadyout) begin
        waits = waits + 1;
        if (waits > WAIT_LIMIT) begin
          bench_fail("hreadyout stuck low before an address phase");
        end
        @(negedge clk);
      end
      @(posedge clk);
      #(DRIVE_NS);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      haddr = 16'h0;
      hburst = 3'd0;
      hwdata = request_write[slot] ? request_wdata[slot] : 32'h0;

      // data phase
      waits = 0;
      error_first = 1'b0;
      result_dropped[slot] = 1'b0;
      result_error[slot] = 1'b0;
      result_rdata[slot] = 32'h0;
      forever begin
        @(negedge clk);
        if (!rst_n) begin
          result_dropped[slot] = 1'b1;
          break;
        end
        if (hreadyout) begin
          if (hresp && !error_first) begin
            bench_fail($sformatf("ERROR response to 0x%04h without its first cycle", address));
          end
          result_rdata[slot] = hrdata;
          result_error[slot] = hresp;
          break;
        end
        if (hresp) begin
          if (error_first) begin
            bench_fail($sformatf("ERROR response to 0x%04h kept hreadyout low for two cycles", address));
          end
          error_first = 1'b1;
        end else if (error_first) begin
          bench_fail($sformatf("ERROR response to 0x%04h dropped hresp in its second cycle", address));
        end
        waits = waits + 1;
        if (waits > WAIT_LIMIT) begin
          bench_fail($sformatf("transfer to 0x%04h took more than %0d wait states", address, WAIT_LIMIT));
        end
      end
      end_cycle = core_cycle;
      transfers = transfers + 1;
      transfer_cycles = transfer_cycles + (end_cycle - start_cycle);
      busy = 1'b0;
      served = served + 1;
      -> served_event;
    end
  end

endmodule
