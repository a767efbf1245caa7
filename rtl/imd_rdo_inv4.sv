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
  // Each input that a line subtracts is inverted once, before its shifts,
  // and the offset adds back its coefficient (42, 17 or 32), so that one
  // carry-save tree and one carry-propagate add make a line and the row
  // select drives one inverter per input bit.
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
      2'd1: offset = 24'sd74;
      2'd2: offset = 24'sd49;
      default: offset = 24'sd59;
    endcase
    offset = offset + (second ? 24'sd2048 : 24'sd16);
  end

  always_comb begin
    for (int j = 0; j < N; j++) begin
      logic signed [15:0] near;
      logic signed [15:0] far;
      logic signed [15:0] third;
      near = minus_third ? x[3][j] : x[1][j];
      far = minus_third ? x[1][j] : x[3][j];
      near = minus_42 ? ~near : near;
      far = minus_17 ? ~far : far;
      third = minus_third ? ~x[2][j] : x[2][j];
      sum[j] = (24'(x[0][j]) <<< 5)
               + (24'(third) <<< 5)
               + (24'(far) <<< 4)
               + 24'(far)
               + (24'(near) <<< 5)
               + (24'(near) <<< 3)
               + (24'(near) <<< 1)
               + offset;
      high[j] = 12'(sum[j] >>> 12);
      low[j] = 19'(sum[j] >>> 5);
      if (second) y[j] = (high[j] > 12'sd255) ? 16'sd255 : (high[j] < -12'sd256) ? -16'sd256 : 16'(high[j]);
      else y[j] = (low[j] > 19'sd32767) ? 16'sd32767 : (low[j] < -19'sd32768) ? -16'sd32768 : 16'(low[j]);
    end
  end

endmodule
