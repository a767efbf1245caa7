module imd_rdo_fwd4 (
  input  logic               clk,
  input  logic               en,
  input  logic               shift9,
  input  logic signed [17:0] x [4][16],
  output logic signed [15:0] y [4][16]
);

  // 4-point forward transform across the four vectors, at every position;
  // shift9: shift by 9, else by 7
  logic signed [18:0] even0 [16];
  logic signed [18:0] even1 [16];
  logic signed [18:0] odd0 [16];
  logic signed [18:0] odd1 [16];
  logic signed [25:0] sum [4][16];
  logic signed [25:0] round;

  assign round = shift9 ? 26'sd256 : 26'sd64;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      even0[j] = 19'(x[0][j]) + 19'(x[3][j]);
      even1[j] = 19'(x[1][j]) + 19'(x[2][j]);
      odd0[j] = 19'(x[0][j]) - 19'(x[3][j]);
      odd1[j] = 19'(x[1][j]) - 19'(x[2][j]);
      sum[0][j] = (even0[j] <<< 5) + (even1[j] <<< 5) + round;
      sum[1][j] = (odd0[j] <<< 5) + (odd0[j] <<< 3) + (odd0[j] <<< 1) + (odd1[j] <<< 4) + odd1[j] + round;
      sum[2][j] = (even0[j] <<< 5) - (even1[j] <<< 5) + round;
      sum[3][j] = (odd0[j] <<< 4) + odd0[j] - (odd1[j] <<< 5) - (odd1[j] <<< 3) - (odd1[j] <<< 1) + round;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 16; j++) begin
        if (en) y[k][j] <= shift9 ? 16'(sum[k][j] >>> 9) : 16'(sum[k][j] >>> 7);
      end
    end
  end

endmodule
