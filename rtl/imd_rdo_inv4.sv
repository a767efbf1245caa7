module imd_rdo_inv4 (
  input  logic               second,
  input  logic [1:0]         row,
  input  logic signed [15:0] x [4][16],
  output logic signed [15:0] y [16]
);

  // one output line of the 4-point inverse transform across the four
  // vectors, at every position. second: shift 12 and clip to 9 bits, else
  // shift 5 and clip to 16 bits.
  logic               swap;
  logic               negate;
  logic signed [15:0] near [16];
  logic signed [15:0] far [16];
  logic signed [22:0] first [16];
  logic signed [22:0] third [16];
  logic signed [22:0] near42 [16];
  logic signed [22:0] far17 [16];
  logic signed [22:0] even [16];
  logic signed [23:0] odd [16];
  logic signed [23:0] sum [16];
  logic signed [11:0] high [16];
  logic signed [18:0] low [16];

  // lines 0 and 3 take 42 x1 + 17 x3, lines 1 and 2 take 17 x1 - 42 x3,
  // and the subtractions are made by inverting an operand and adding one.
  assign swap = (row == 2'd1) || (row == 2'd2);
  assign negate = row[1];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      near[j] = swap ? x[3][j] : x[1][j];
      far[j] = swap ? x[1][j] : x[3][j];
      first[j] = x[0][j] <<< 5;
      third[j] = x[2][j] <<< 5;
      near42[j] = (near[j] <<< 5) + (near[j] <<< 3) + (near[j] <<< 1);
      far17[j] = (far[j] <<< 4) + far[j];
      even[j] = first[j] + (swap ? ~third[j] : third[j]) + (swap ? 23'sd1 : 23'sd0);
      odd[j] = far17[j] + (swap ? ~near42[j] : near42[j]) + (swap ? 23'sd1 : 23'sd0);
      sum[j] = even[j] + (negate ? ~odd[j] : odd[j]) + (negate ? 24'sd1 : 24'sd0) + (second ? 24'sd2048 : 24'sd16);
      high[j] = 12'(sum[j] >>> 12);
      low[j] = 19'(sum[j] >>> 5);
      if (second) y[j] = (high[j] > 12'sd255) ? 16'sd255 : (high[j] < -12'sd256) ? -16'sd256 : 16'(high[j]);
      else y[j] = (low[j] > 19'sd32767) ? 16'sd32767 : (low[j] < -19'sd32768) ? -16'sd32768 : 16'(low[j]);
    end
  end

endmodule
