module imd_rdo_fwd16 (
  input  logic               clk,
  input  logic               en,
  input  logic [1:0]         shift_sel,
  input  logic signed [15:0] x [16],
  output logic signed [17:0] y [16]
);

  // shift_sel: 0 none, 1 by 2, 2 by 9

  // butterflies
  logic signed [16:0] even1 [8];
  logic signed [16:0] odd1 [8];
  logic signed [17:0] even2 [4];
  logic signed [17:0] odd2 [4];
  logic signed [18:0] even3 [2];
  logic signed [18:0] odd3 [2];
  logic signed [18:0] odd1_x3 [8];
  logic signed [19:0] odd1_x5 [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      even1[k] = 17'(x[k]) + 17'(x[15 - k]);
      odd1[k] = 17'(x[k]) - 17'(x[15 - k]);
      odd1_x3[k] = 19'(x[k]) + (19'(x[k]) <<< 1) - 19'(x[15 - k]) - (19'(x[15 - k]) <<< 1);
      odd1_x5[k] = 20'(x[k]) + (20'(x[k]) <<< 2) - 20'(x[15 - k]) - (20'(x[15 - k]) <<< 2);
    end
    for (int k = 0; k < 4; k++) begin
      even2[k] = 18'(even1[k]) + 18'(even1[7 - k]);
      odd2[k] = 18'(even1[k]) - 18'(even1[7 - k]);
    end
    for (int k = 0; k < 2; k++) begin
      even3[k] = 19'(even2[k]) + 19'(even2[3 - k]);
      odd3[k] = 19'(even2[k]) - 19'(even2[3 - k]);
    end
  end

  logic signed [16:0] o1 [8];
  logic signed [18:0] o1_x3 [8];
  logic signed [19:0] o1_x5 [8];
  logic signed [17:0] o2 [4];
  logic signed [18:0] e3 [2];
  logic signed [18:0] o3 [2];
  logic [1:0]         shift_q1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (en) o1[k] <= odd1[k];
      if (en) o1_x3[k] <= odd1_x3[k];
      if (en) o1_x5[k] <= odd1_x5[k];
    end
    for (int k = 0; k < 4; k++) begin
      if (en) o2[k] <= odd2[k];
    end
    for (int k = 0; k < 2; k++) begin
      if (en) e3[k] <= even3[k];
      if (en) o3[k] <= odd3[k];
    end
    if (en) shift_q1 <= shift_sel;
  end

  // odd rows, each in two halves of four products. The rounding of the
  // final shift joins the first half, so that the last stage has one add.
  // Every odd-row constant is at most two terms of x, 3x and 5x.
  logic signed [24:0] round;
  logic signed [24:0] part [16][2];

  always_comb begin
    case (shift_q1)
      2'd1: round = 25'sd2;
      2'd2: round = 25'sd256;
      default: round = 25'sd0;
    endcase
  end

  always_comb begin
    part[1][0] = (o1_x5[0] <<< 3) + o1_x5[0]
                 + (o1_x5[1] <<< 3) + o1_x3[1]
                 + (o1_x5[2] <<< 3)
                 + (o1[3] <<< 5) + o1_x3[3] + round;
    part[1][1] = (o1[4] <<< 5) - o1_x3[4]
                 + (o1[5] <<< 4) + o1_x5[5]
                 + (o1[6] <<< 3) + o1_x5[6]
                 + (o1[7] <<< 2);
    part[3][0] = (o1_x5[0] <<< 3) + o1_x3[0]
                 + (o1[1] <<< 5) - o1_x3[1]
                 + (o1[2] <<< 2)
                 - (o1[3] <<< 4) - o1_x5[3] + round;
    part[3][1] = -(o1_x5[4] <<< 3)
                 - (o1_x5[5] <<< 3) - o1_x5[5]
                 - (o1[6] <<< 5) - o1_x3[6]
                 - (o1[7] <<< 3) - o1_x5[7];
    part[5][0] = (o1_x5[0] <<< 3)
                 + (o1[1] <<< 2)
                 - (o1[2] <<< 5) - o1_x3[2]
                 - (o1_x5[3] <<< 3) - o1_x3[3] + round;
    part[5][1] = -(o1[4] <<< 3) - o1_x5[4]
                 + (o1[5] <<< 5) - o1_x3[5]
                 + (o1_x5[6] <<< 3) + o1_x5[6]
                 + (o1[7] <<< 4) + o1_x5[7];
    part[7][0] = (o1[0] <<< 5) + o1_x3[0]
                 - (o1[1] <<< 4) - o1_x5[1]
                 - (o1_x5[2] <<< 3) - o1_x3[2]
                 + (o1[3] <<< 2) + round;
    part[7][1] = (o1_x5[4] <<< 3) + o1_x5[4]
                 + (o1[5] <<< 3) + o1_x5[5]
                 - (o1_x5[6] <<< 3)
                 - (o1[7] <<< 5) + o1_x3[7];
    part[9][0] = (o1[0] <<< 5) - o1_x3[0]
                 - (o1_x5[1] <<< 3)
                 - (o1[2] <<< 3) - o1_x5[2]
                 + (o1_x5[3] <<< 3) + o1_x5[3] + round;
    part[9][1] = -(o1[4] <<< 2)
                 - (o1_x5[5] <<< 3) - o1_x3[5]
                 + (o1[6] <<< 4) + o1_x5[6]
                 + (o1[7] <<< 5) + o1_x3[7];
    part[11][0] = (o1[0] <<< 4) + o1_x5[0]
                  - (o1_x5[1] <<< 3) - o1_x5[1]
                  + (o1[2] <<< 5) - o1_x3[2]
                  + (o1[3] <<< 3) + o1_x5[3] + round;
    part[11][1] = -(o1_x5[4] <<< 3) - o1_x3[4]
                  + (o1[5] <<< 5) + o1_x3[5]
                  + (o1[6] <<< 2)
                  - (o1_x5[7] <<< 3);
    part[13][0] = (o1[0] <<< 3) + o1_x5[0]
                  - (o1[1] <<< 5) - o1_x3[1]
                  + (o1_x5[2] <<< 3) + o1_x5[2]
                  - (o1_x5[3] <<< 3) + round;
    part[13][1] = (o1[4] <<< 4) + o1_x5[4]
                  + (o1[5] <<< 2)
                  - (o1[6] <<< 5) + o1_x3[6]
                  + (o1_x5[7] <<< 3) + o1_x3[7];
    part[15][0] = (o1[0] <<< 2)
                  - (o1[1] <<< 3) - o1_x5[1]
                  + (o1[2] <<< 4) + o1_x5[2]
                  - (o1[3] <<< 5) + o1_x3[3] + round;
    part[15][1] = (o1[4] <<< 5) + o1_x3[4]
                  - (o1_x5[5] <<< 3)
                  + (o1_x5[6] <<< 3) + o1_x3[6]
                  - (o1_x5[7] <<< 3) - o1_x5[7];

    part[2][0] = (o2[0] <<< 5) + (o2[0] <<< 3) + (o2[0] <<< 2)
                 + (o2[1] <<< 5) + (o2[1] <<< 2) + (o2[1] <<< 1) + round;
    part[2][1] = (o2[2] <<< 4) + (o2[2] <<< 3) + o2[2]
                 + (o2[3] <<< 3) + o2[3];
    part[6][0] = (o2[0] <<< 5) + (o2[0] <<< 2) + (o2[0] <<< 1)
                 - (o2[1] <<< 3) - o2[1] + round;
    part[6][1] = -(o2[2] <<< 5) - (o2[2] <<< 3) - (o2[2] <<< 2)
                 - (o2[3] <<< 4) - (o2[3] <<< 3) - o2[3];
    part[10][0] = (o2[0] <<< 4) + (o2[0] <<< 3) + o2[0]
                  - (o2[1] <<< 5) - (o2[1] <<< 3) - (o2[1] <<< 2) + round;
    part[10][1] = (o2[2] <<< 3) + o2[2]
                  + (o2[3] <<< 5) + (o2[3] <<< 2) + (o2[3] <<< 1);
    part[14][0] = (o2[0] <<< 3) + o2[0]
                  - (o2[1] <<< 4) - (o2[1] <<< 3) - o2[1] + round;
    part[14][1] = (o2[2] <<< 5) + (o2[2] <<< 2) + (o2[2] <<< 1)
                  - (o2[3] <<< 5) - (o2[3] <<< 3) - (o2[3] <<< 2);

    part[4][0] = (o3[0] <<< 5) + (o3[0] <<< 3) + (o3[0] <<< 1) + round;
    part[4][1] = (o3[1] <<< 4) + o3[1];
    part[12][0] = (o3[0] <<< 4) + o3[0] + round;
    part[12][1] = -(o3[1] <<< 5) - (o3[1] <<< 3) - (o3[1] <<< 1);

    part[0][0] = (e3[0] <<< 5) + round;
    part[0][1] = (e3[1] <<< 5);
    part[8][0] = (e3[0] <<< 5) + round;
    part[8][1] = -(e3[1] <<< 5);
  end

  logic signed [24:0] part_q [16][2];
  logic [1:0]         shift_q2 [16];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (en) part_q[k][0] <= part[k][0];
      if (en) part_q[k][1] <= part[k][1];
    end
  end

  // one shift select per coefficient. Each copy is its own kept register,
  // because synthesis would merge them back into one flop that drives 288
  // muxes.
  for (genvar k = 0; k < 16; k++) begin : shift_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (en) shift_q2[k] <= shift_q1;
    end
  end

  // sum and shift
  logic signed [25:0] sum [16];

  always_comb begin
    for (int k = 0; k < 16; k++) sum[k] = 26'(part_q[k][0]) + 26'(part_q[k][1]);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (en) begin
        case (shift_q2[k])
          2'd1: y[k] <= 18'(sum[k] >>> 2);
          2'd2: y[k] <= 18'(sum[k] >>> 9);
          default: y[k] <= 18'(sum[k]);
        endcase
      end
    end
  end

endmodule
