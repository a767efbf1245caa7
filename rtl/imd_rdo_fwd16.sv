module imd_rdo_fwd16 (
  input  logic               clk,
  input  logic               en,
  input  logic [1:0]         shift_sel,
  input  logic signed [15:0] x [16],
  output logic signed [17:0] y [16]
);

  // shift_sel: 0 none, 1 by 2, 2 by 9
  localparam int T16 [16][8] = '{
    '{32, 32, 32, 32, 32, 32, 32, 32},
    '{45, 43, 40, 35, 29, 21, 13, 4},
    '{44, 38, 25, 9, -9, -25, -38, -44},
    '{43, 29, 4, -21, -40, -45, -35, -13},
    '{42, 17, -17, -42, -42, -17, 17, 42},
    '{40, 4, -35, -43, -13, 29, 45, 21},
    '{38, -9, -44, -25, 25, 44, 9, -38},
    '{35, -21, -43, 4, 45, 13, -40, -29},
    '{32, -32, -32, 32, 32, -32, -32, 32},
    '{29, -40, -13, 45, -4, -43, 21, 35},
    '{25, -44, 9, 38, -38, -9, 44, -25},
    '{21, -45, 29, 13, -43, 35, 4, -40},
    '{17, -42, 42, -17, -17, 42, -42, 17},
    '{13, -35, 45, -40, 21, 4, -29, 43},
    '{9, -25, 38, -44, 44, -38, 25, -9},
    '{4, -13, 21, -29, 35, -40, 43, -45}
  };

  function automatic logic signed [25:0] mulc(input logic signed [18:0] v, input int c);
    logic signed [25:0] acc;
    int mag;
    acc = '0;
    mag = (c < 0) ? -c : c;
    for (int i = 0; i < 7; i++) begin
      if (mag[i]) begin
        if (c < 0) acc = acc - (26'(v) <<< i);
        else acc = acc + (26'(v) <<< i);
      end
    end
    return acc;
  endfunction

  // butterflies
  logic signed [16:0] even1 [8];
  logic signed [16:0] odd1 [8];
  logic signed [17:0] even2 [4];
  logic signed [17:0] odd2 [4];
  logic signed [18:0] even3 [2];
  logic signed [18:0] odd3 [2];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      even1[k] = 17'(x[k]) + 17'(x[15 - k]);
      odd1[k] = 17'(x[k]) - 17'(x[15 - k]);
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

  logic signed [16:0] odd1_q [8];
  logic signed [17:0] odd2_q [4];
  logic signed [18:0] even3_q [2];
  logic signed [18:0] odd3_q [2];
  logic [1:0]         shift_q1;

  always_ff @(posedge clk) begin
    if (en) begin
      odd1_q <= odd1;
      odd2_q <= odd2;
      even3_q <= even3;
      odd3_q <= odd3;
      shift_q1 <= shift_sel;
    end
  end

  // products, odd rows in two halves
  logic signed [25:0] part [16][2];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      part[k][0] = '0;
      part[k][1] = '0;
      if (k % 2 == 1) begin
        for (int j = 0; j < 4; j++) part[k][0] = part[k][0] + mulc(19'(odd1_q[j]), T16[k][j]);
        for (int j = 4; j < 8; j++) part[k][1] = part[k][1] + mulc(19'(odd1_q[j]), T16[k][j]);
      end else if (k % 4 == 2) begin
        for (int j = 0; j < 2; j++) part[k][0] = part[k][0] + mulc(19'(odd2_q[j]), T16[k][j]);
        for (int j = 2; j < 4; j++) part[k][1] = part[k][1] + mulc(19'(odd2_q[j]), T16[k][j]);
      end else if (k % 8 == 4) begin
        part[k][0] = mulc(odd3_q[0], T16[k][0]);
        part[k][1] = mulc(odd3_q[1], T16[k][1]);
      end else begin
        part[k][0] = mulc(even3_q[0], T16[k][0]);
        part[k][1] = mulc(even3_q[1], T16[k][1]);
      end
    end
  end

  logic signed [25:0] part_q [16][2];
  logic [1:0]         shift_q2;

  always_ff @(posedge clk) begin
    if (en) begin
      part_q <= part;
      shift_q2 <= shift_q1;
    end
  end

  // sum and rounding shift
  logic signed [25:0] sum [16];

  always_comb begin
    for (int k = 0; k < 16; k++) sum[k] = part_q[k][0] + part_q[k][1];
  end

  always_ff @(posedge clk) begin
    if (en) begin
      for (int k = 0; k < 16; k++) begin
        case (shift_q2)
          2'd1: y[k] <= 18'((sum[k] + 26'sd2) >>> 2);
          2'd2: y[k] <= 18'((sum[k] + 26'sd256) >>> 9);
          default: y[k] <= 18'(sum[k]);
        endcase
      end
    end
  end

endmodule
