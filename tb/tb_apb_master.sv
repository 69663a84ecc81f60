// APB3 master; one process runs the transfers that the tasks queue

`timescale 1ns/1ps

module tb_apb_master (
  input  logic        clk,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  /* verilator no_inline_module */
  import bench_pkg::*;

  localparam int TIMEOUT_CYCLES = 200;

  class apb_request;
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit immediate;
    bit check_error;
    bit check_value;
    logic [31:0] expected;
    bit slverr;
    bit completed;
    bit done;
  endclass

  apb_request requests [$];
  event kick;
  event finished;
  bit back_to_back;
  int longest_wait;
  realtime last_complete;

  function automatic void judge(apb_request request);
    if (!request.completed) return;
    if (request.check_error && request.slverr)
      fail($sformatf("APB: pslverr on %s of %03h", request.write ? "write" : "read", request.address));
    else if (request.check_value && request.rdata !== request.expected)
      fail($sformatf("APB: %03h reads %08h, expected %08h", request.address, request.rdata, request.expected));
  endfunction

  // Setup phase in the next cycle, or at once for an immediate request
  initial begin
    apb_request request;
    int waits;
    longest_wait = 0;
    last_complete = 0;
    back_to_back = 1;
    paddr = '0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = '0;
    forever begin
      while (requests.size() == 0) @(kick);
      request = requests[0];

      // With back_to_back set, a transfer queued as the previous one completes follows it at once, as
      // APB allows
      if (!request.immediate && !(back_to_back && $realtime == last_complete)) @(posedge clk);
      paddr <= request.address;
      pwrite <= request.write;
      pwdata <= request.write ? request.wdata : 32'h0;
      psel <= 1;
      penable <= 0;
      @(posedge clk);
      penable <= 1;
      waits = 0;
      forever begin
        @(posedge clk);
        if (pready) begin
          request.rdata = prdata;
          request.slverr = pslverr;
          request.completed = 1;
          last_complete = $realtime;
          break;
        end
        waits++;
        if (waits > TIMEOUT_CYCLES) begin
          fail($sformatf("APB: no pready within %0d cycles at address %03h", TIMEOUT_CYCLES, request.address));
          break;
        end
      end
      if (waits > longest_wait) longest_wait = waits;
      psel <= 0;
      penable <= 0;
      judge(request);
      request.done = 1;
      void'(requests.pop_front());
      ->finished;
    end
  end

  task automatic run(apb_request request);
    requests.push_back(request);
    ->kick;
    if (back_to_back) while (!request.done) @(finished);
    else while (!request.done) @(posedge clk);
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr, output bit completed, input bit immediate = 0);
    apb_request request;
    request = new();
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.immediate = immediate;
    run(request);
    rdata = request.rdata;
    slverr = request.slverr;
    completed = request.completed;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    apb_request request;
    request = new();
    request.write = 1;
    request.address = address;
    request.wdata = data;
    request.check_error = 1;
    run(request);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    apb_request request;
    request = new();
    request.address = address;
    request.check_error = 1;
    run(request);
    data = request.rdata;
  endtask

  task automatic expect_value(input logic [11:0] address, input logic [31:0] value);
    apb_request request;
    request = new();
    request.address = address;
    request.check_error = 1;
    request.check_value = 1;
    request.expected = value;
    run(request);
  endtask

endmodule
