`timescale 1ns / 1ps

// read data changes just after the clock edge, as the flops' outputs do in this simulation
module power_ram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);

  wire [127:0] data;

  fakeram_256x128 u_ram (
    .rd_out(data),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

  assign #0.01 rd_out = data;

endmodule
