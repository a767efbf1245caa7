module imd_rdo_inv4 (
  input  logic               clk,
  input  logic               en,
  input  logic               second,
  input  logic signed [15:0] x [4][16],
  output logic signed [15:0] y [4][16]
);

  // 4-point inverse transform across the four vectors, at every position;
  // second: shift 12 and clip to 9 bits, else shift 5 and clip to 16 bits
  logic signed [22:0] even0 [16];
  logic signed [22:0] even1 [16];
  logic signed [22:0] odd0 [16];
  logic signed [22:0] odd1 [16];
  logic signed [23:0] sum [4][16];
  logic signed [23:0] round;
  logic signed [11:0] high [4][16];
  logic signed [18:0] low [4][16];

  assign round = second ? 24'sd2048 : 24'sd16;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      even0[j] = 23'(x[0][j]) * 32 + 23'(x[2][j]) * 32;
      even1[j] = 23'(x[0][j]) * 32 - 23'(x[2][j]) * 32;
      odd0[j] = 23'(x[1][j]) * 42 + 23'(x[3][j]) * 17;
      odd1[j] = 23'(x[1][j]) * 17 - 23'(x[3][j]) * 42;
      sum[0][j] = 24'(even0[j]) + 24'(odd0[j]) + round;
      sum[1][j] = 24'(even1[j]) + 24'(odd1[j]) + round;
      sum[2][j] = 24'(even1[j]) - 24'(odd1[j]) + round;
      sum[3][j] = 24'(even0[j]) - 24'(odd0[j]) + round;
    end
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 16; j++) begin
        high[k][j] = 12'(sum[k][j] >>> 12);
        low[k][j] = 19'(sum[k][j] >>> 5);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 16; j++) begin
        if (en) begin
          if (second) y[k][j] <= (high[k][j] > 12'sd255) ? 16'sd255 : (high[k][j] < -12'sd256) ? -16'sd256 : 16'(high[k][j]);
          else y[k][j] <= (low[k][j] > 19'sd32767) ? 16'sd32767 : (low[k][j] < -19'sd32768) ? -16'sd32768 : 16'(low[k][j]);
        end
      end
    end
  end

endmodule
