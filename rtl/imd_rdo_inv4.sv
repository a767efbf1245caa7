module imd_rdo_inv4 #(
  parameter int N = 16
) (
  input  logic               second,
  input  logic [1:0]         row,
  input  logic signed [15:0] x [4][N],
  output logic signed [15:0] y [N]
);

  // one output line of the 4-point inverse transform across the four
  // vectors, at every position. second: shift 12 and clip to 9 bits, else
  // shift 5 and clip to 16 bits.
  //
  // lines 0 and 3 take 42 x1 + 17 x3, lines 1 and 2 take 17 x1 - 42 x3.
  // Every shifted term is inverted where the line subtracts it, and the
  // ones that complete the negations are added with the rounding offset,
  // so that one carry-save tree and one carry-propagate add make a line.
  logic               minus_third;
  logic               minus_17;
  logic               minus_42;
  logic signed [23:0] offset;
  logic signed [23:0] sum [N];
  logic signed [11:0] high [N];
  logic signed [18:0] low [N];

  assign minus_third = (row == 2'd1) || (row == 2'd2);
  assign minus_17 = row[1];
  assign minus_42 = row[0];

  always_comb begin
    case (row)
      2'd0: offset = 24'sd0;
      2'd1: offset = 24'sd4;
      2'd2: offset = 24'sd3;
      default: offset = 24'sd5;
    endcase
    offset = offset + (second ? 24'sd2048 : 24'sd16);
  end

  always_comb begin
    for (int j = 0; j < N; j++) begin
      logic signed [23:0] near;
      logic signed [23:0] far;
      logic signed [23:0] third;
      near = minus_third ? 24'(x[3][j]) : 24'(x[1][j]);
      far = minus_third ? 24'(x[1][j]) : 24'(x[3][j]);
      third = 24'(x[2][j]) <<< 5;
      sum[j] = (24'(x[0][j]) <<< 5)
               + (minus_third ? ~third : third)
               + (minus_17 ? ~(far <<< 4) : (far <<< 4))
               + (minus_17 ? ~far : far)
               + (minus_42 ? ~(near <<< 5) : (near <<< 5))
               + (minus_42 ? ~(near <<< 3) : (near <<< 3))
               + (minus_42 ? ~(near <<< 1) : (near <<< 1))
               + offset;
      high[j] = 12'(sum[j] >>> 12);
      low[j] = 19'(sum[j] >>> 5);
      if (second) y[j] = (high[j] > 12'sd255) ? 16'sd255 : (high[j] < -12'sd256) ? -16'sd256 : 16'(high[j]);
      else y[j] = (low[j] > 19'sd32767) ? 16'sd32767 : (low[j] < -19'sd32768) ? -16'sd32768 : 16'(low[j]);
    end
  end

endmodule
