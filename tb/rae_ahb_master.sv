`timescale 1ns / 1ps

module rae_ahb_master
  import rae_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // TRANSFER
  // Responses are sampled on the falling edge, where they are settled in every simulator, and
  // inputs are driven just after the rising edge. With start_now the address phase is driven at
  // the current edge, for an access in the first cycle after a reset.
  task automatic transfer(input bit write, input bit [11:0] address, input bit [2:0] size,
                          input bit [31:0] write_data, output bit [31:0] read_data,
                          output bit error, input bit start_now = 0);
    int waits;
    if (!start_now)
      @(posedge clk);
    hsel <= 1;
    haddr <= address;
    htrans <= NONSEQ;
    hwrite <= write;
    hsize <= size;

    // Address phase
    do
      @(negedge clk);
    while (hreadyout !== 1'b1);
    @(posedge clk);
    hsel <= 0;
    htrans <= IDLE;
    hwdata <= write_data;

    // Data phase
    waits = 0;
    error = 0;
    forever begin
      @(negedge clk);
      if ($isunknown({hreadyout, hresp}))
        fail($sformatf("AHB response unknown at %03h", address));
      if (hresp === 1'b1 && hreadyout === 1'b0) begin
        @(negedge clk);
        if (hresp !== 1'b1 || hreadyout !== 1'b1)
          fail($sformatf("AHB ERROR at %03h is not two cycles", address));
        error = 1;
        read_data = hrdata;
        break;
      end
      if (hreadyout === 1'b1) begin
        if (hresp !== 1'b0)
          fail($sformatf("AHB ERROR at %03h without its first cycle", address));
        read_data = hrdata;
        if (!write && $isunknown(hrdata))
          fail($sformatf("AHB read data unknown at %03h", address));
        break;
      end
      waits++;
      if (waits > 400)
        fail($sformatf("AHB transfer at %03h never ends", address));
    end
    @(posedge clk);
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data, output bit error,
                      input bit start_now = 0);
    transfer(0, address, 3'd2, 0, data, error, start_now);
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data, output bit error,
                       input bit start_now = 0);
    bit [31:0] unused;
    transfer(1, address, 3'd2, data, unused, error, start_now);
  endtask

  // IDLE AND RESET RESPONSES
  logic idle_phase;
  int   reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges > 0 && hreadyout !== 1'b1)
        fail("ahb_hreadyout is not high during fabric reset");
      reset_edges <= reset_edges + 1;
    end else begin
      reset_edges <= 0;
    end
  end

  // Sampled on the falling edge, as the transfers are.
  always @(negedge clk) begin
    if (!rst_n) begin
      idle_phase <= 0;
    end else begin
      if (idle_phase && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail("AHB IDLE transfer not given a zero-wait OKAY");
      if (hreadyout === 1'b1)
        idle_phase <= !(hsel && htrans == NONSEQ);
      else
        idle_phase <= 0;
    end
  end

endmodule
