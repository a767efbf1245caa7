module imd_rdo_inv16 (
  input  logic               clk,
  input  logic               en,
  input  logic               second,
  input  logic               late,
  input  logic signed [15:0] x [16],
  input  logic signed [15:0] x_late [4],
  output logic signed [15:0] y [16]
);

  // with late set, rows 0 to 3 are taken from x_late one cycle after the
  // others; second: shift 12 and clip to 9 bits, else shift 5 and clip to
  // 16 bits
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

  function automatic logic signed [25:0] mulc(input logic signed [15:0] v, input int c);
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

  // rows 4 to 15
  logic signed [25:0] odd_part [8];
  logic signed [25:0] eo_part [4];
  logic signed [25:0] eeo [2];
  logic signed [25:0] eee_part [2];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      odd_part[k] = '0;
      for (int u = 5; u < 16; u += 2) odd_part[k] = odd_part[k] + mulc(x[u], T16[u][k]);
    end
    for (int k = 0; k < 4; k++) begin
      eo_part[k] = '0;
      for (int u = 6; u < 16; u += 4) eo_part[k] = eo_part[k] + mulc(x[u], T16[u][k]);
    end
    for (int k = 0; k < 2; k++) begin
      eeo[k] = mulc(x[4], T16[4][k]) + mulc(x[12], T16[12][k]);
      eee_part[k] = mulc(x[8], T16[8][k]);
    end
  end

  logic signed [25:0] odd_part_q [8];
  logic signed [25:0] eo_part_q [4];
  logic signed [25:0] eeo_q [2];
  logic signed [25:0] eee_part_q [2];
  logic signed [15:0] head_q [4];
  logic               late_q;
  logic               second_q1;

  always_ff @(posedge clk) begin
    if (en) begin
      odd_part_q <= odd_part;
      eo_part_q <= eo_part;
      eeo_q <= eeo;
      eee_part_q <= eee_part;
      for (int u = 0; u < 4; u++) head_q[u] <= x[u];
      late_q <= late;
      second_q1 <= second;
    end
  end

  // rows 0 to 3 and the even tree
  logic signed [15:0] head [4];
  logic signed [25:0] odd [8];
  logic signed [25:0] eo [4];
  logic signed [25:0] eee [2];
  logic signed [25:0] ee [4];
  logic signed [25:0] even [8];

  always_comb begin
    for (int u = 0; u < 4; u++) head[u] = late_q ? x_late[u] : head_q[u];
    for (int k = 0; k < 8; k++) odd[k] = odd_part_q[k] + mulc(head[1], T16[1][k]) + mulc(head[3], T16[3][k]);
    for (int k = 0; k < 4; k++) eo[k] = eo_part_q[k] + mulc(head[2], T16[2][k]);
    for (int k = 0; k < 2; k++) eee[k] = eee_part_q[k] + mulc(head[0], T16[0][k]);
    for (int k = 0; k < 2; k++) begin
      ee[k] = eee[k] + eeo_q[k];
      ee[3 - k] = eee[k] - eeo_q[k];
    end
    for (int k = 0; k < 4; k++) begin
      even[k] = ee[k] + eo[k];
      even[7 - k] = ee[k] - eo[k];
    end
  end

  logic signed [25:0] odd_q [8];
  logic signed [25:0] even_q [8];
  logic               second_q2;

  always_ff @(posedge clk) begin
    if (en) begin
      odd_q <= odd;
      even_q <= even;
      second_q2 <= second_q1;
    end
  end

  // output butterfly, rounding and clipping
  logic signed [25:0] sum [16];
  logic signed [25:0] scaled [16];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sum[k] = even_q[k] + odd_q[k];
      sum[15 - k] = even_q[k] - odd_q[k];
    end
    for (int k = 0; k < 16; k++) begin
      if (second_q2) scaled[k] = (sum[k] + 26'sd2048) >>> 12;
      else scaled[k] = (sum[k] + 26'sd16) >>> 5;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      for (int k = 0; k < 16; k++) begin
        if (second_q2) begin
          if (scaled[k] > 26'sd255) y[k] <= 16'sd255;
          else if (scaled[k] < -26'sd256) y[k] <= -16'sd256;
          else y[k] <= 16'(scaled[k]);
        end else begin
          if (scaled[k] > 26'sd32767) y[k] <= 16'sd32767;
          else if (scaled[k] < -26'sd32768) y[k] <= -16'sd32768;
          else y[k] <= 16'(scaled[k]);
        end
      end
    end
  end

endmodule
