`timescale 1ns / 1ps

// read data changes just after the clock edge, as the flops' outputs do in this simulation
module power_ram_128x64 (
  output [63:0]  rd_out,
  input  [6:0]   addr_in,
  input          we_in,
  input  [63:0]  wd_in,
  input          clk,
  input          ce_in
);

  wire [63:0] data;

  fakeram7_128x64 u_ram (
    .rd_out(data),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

  assign #0.01 rd_out = data;

endmodule
