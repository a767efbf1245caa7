module imd_rdo_sec #(
  parameter bit INVERSE = 1'b0
) (
  input  logic               apply,
  input  logic               rows,
  input  logic signed [15:0] x [16],
  output logic signed [15:0] y [16]
);

  // One pass of the secondary transform on a 4x4 block, element 4r + c. The
  // pass mixes the rows of each column. With rows set it mixes the columns
  // of each row instead, by transposing the block on the way in and out.
  // INVERSE uses the transposed matrix.
  logic signed [15:0] a [16];
  logic signed [23:0] sum [16];
  logic signed [16:0] scaled [16];
  logic signed [15:0] b [16];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) a[4 * r + c] = rows ? x[4 * c + r] : x[4 * r + c];
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (INVERSE) begin
        sum[c] = a[c] * 123 - a[4 + c] * 32 + a[8 + c] * 14 + a[12 + c] * 8 + 64;
        sum[4 + c] = -(a[c] * 35) - a[4 + c] * 120 + a[8 + c] * 25 + a[12 + c] * 13 + 64;
        sum[8 + c] = -(a[c] * 8) + a[4 + c] * 30 + a[8 + c] * 123 + a[12 + c] * 19 + 64;
        sum[12 + c] = -(a[c] * 3) + a[4 + c] * 10 - a[8 + c] * 22 + a[12 + c] * 126 + 64;
      end else begin
        sum[c] = a[c] * 123 - a[4 + c] * 35 - a[8 + c] * 8 - a[12 + c] * 3 + 64;
        sum[4 + c] = -(a[c] * 32) - a[4 + c] * 120 + a[8 + c] * 30 + a[12 + c] * 10 + 64;
        sum[8 + c] = a[c] * 14 + a[4 + c] * 25 + a[8 + c] * 123 - a[12 + c] * 22 + 64;
        sum[12 + c] = a[c] * 8 + a[4 + c] * 13 + a[8 + c] * 19 + a[12 + c] * 126 + 64;
      end
    end
    for (int n = 0; n < 16; n++) begin
      scaled[n] = 17'(sum[n] >>> 7);
      if (!apply) b[n] = a[n];
      else if (scaled[n] > 17'sd32767) b[n] = 16'sd32767;
      else if (scaled[n] < -17'sd32768) b[n] = -16'sd32768;
      else b[n] = 16'(scaled[n]);
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) y[4 * r + c] = rows ? b[4 * c + r] : b[4 * r + c];
    end
  end

endmodule
