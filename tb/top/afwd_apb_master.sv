// APB master
`timescale 1ns/1ps

module afwd_apb_master (
  input  logic        pclk,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import afwd_ref_pkg::*;

  localparam int TIMEOUT = 400;

  bit busy = 0;
  bit abandon = 0;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  // One transfer, setup then access until pready; returns 0 when abandoned
  task automatic transfer(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output bit done);
    int waits;
    while (busy)
      @(negedge pclk);
    busy = 1;
    done = 0;
    error = 0;
    rdata = '0;
    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = wdata;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    while (!abandon && pready !== 1'b1 && waits < TIMEOUT) begin
      @(negedge pclk);
      waits++;
    end
    if (abandon) begin
      psel = 1'b0;
      penable = 1'b0;
      abandon = 0;
      busy = 0;
      return;
    end
    if (waits >= TIMEOUT)
      fail($sformatf("APB: no pready for address %h after %0d cycles", address, waits));
    rdata = prdata;
    error = pslverr;
    done = 1;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    busy = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit done;
    transfer(address, 1'b1, data, unused, error, done);
    if (done && error)
      fail($sformatf("APB: write to %h answered pslverr", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit done;
    transfer(address, 1'b0, '0, data, error, done);
    if (done && error)
      fail($sformatf("APB: read of %h answered pslverr", address));
  endtask

  task automatic check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("APB: read %h gave %h, expected %h (mask %h)", address, data, expected, mask));
  endtask
endmodule
