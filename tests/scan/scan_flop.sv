`timescale 1ns / 1ps

// zero-delay clock buffers and gates let a flop see its neighbour's new value at the same edge;
// a clock-to-QN delay keeps shift data behind every clock edge
module scan_sdfh (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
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
