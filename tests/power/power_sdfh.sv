`timescale 1ns / 1ps

// zero-delay clock gates let a flop see its neighbour's new value at the same edge,
// so the output changes just after the edge as in silicon
module power_sdfh (
  output QN,
  input  CLK,
  /*verilator tracing_off*/
  input  D,
  input  SE,
  input  SI
);

  wire qn;

  SDFHx1_ASAP7_75t_R u_cell (
    .QN(qn),
    .D(D),
    .SE(SE),
    .SI(SI),
    .CLK(CLK)
  );

  assign #0.01 QN = qn;

endmodule
