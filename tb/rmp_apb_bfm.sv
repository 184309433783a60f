`timescale 1ns/1ps

// APB master
module rmp_apb_bfm (
  input  logic        pclk,
  input  logic        presetn,
  input  longint      cycle,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // a transfer that takes longer than this is a hang
  int     timeout_cycles;
  int     errors;
  longint t_start;
  longint t_done;
  longint transfers;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    timeout_cycles = 4000;
    errors = 0;
    t_start = 0;
    t_done = 0;
    transfers = 0;
  end

  // Run one transfer; dropped is set when presetn ends it
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output bit slverr, output bit dropped);
    int waited;

    read_data = '0;
    slverr = 0;
    dropped = 0;

    // setup phase
    @(posedge pclk);
    t_start = cycle;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write_data;

    // access phase
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        dropped = 1;
        break;
      end
      if (pready) begin
        read_data = prdata;
        slverr = pslverr;
        break;
      end
      waited++;
      if (waited == timeout_cycles) begin
        errors++;
        $display("ERROR %0t cycle %0d: APB %s at %03h has no pready after %0d pclk cycles", $time, cycle,
                 write ? "write" : "read", address, waited);
        dropped = 1;
        break;
      end
    end
    t_done = cycle;
    psel <= 1'b0;
    penable <= 1'b0;
    transfers++;
  endtask

endmodule
