module imd_rdo_sec #(
  parameter bit INVERSE = 1'b0
) (
  input  logic               apply,
  input  logic signed [15:0] x [16],
  output logic signed [15:0] y [16]
);

  // one pass of the secondary transform on a 4x4 block, element 4r + c,
  // mixing the rows of each column; callers transpose the block for the
  // other pass, and INVERSE uses the transposed matrix
  logic signed [23:0] sum [16];
  logic signed [16:0] scaled [16];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (INVERSE) begin
        sum[c] = (x[c] <<< 7) - (x[c] <<< 2) - x[c]
                 - (x[4 + c] <<< 5)
                 + (x[8 + c] <<< 4) - (x[8 + c] <<< 1)
                 + (x[12 + c] <<< 3) + 24'sd64;
        sum[4 + c] = -(x[c] <<< 5) - (x[c] <<< 1) - x[c]
                     - (x[4 + c] <<< 7) + (x[4 + c] <<< 3)
                     + (x[8 + c] <<< 4) + (x[8 + c] <<< 3) + x[8 + c]
                     + (x[12 + c] <<< 3) + (x[12 + c] <<< 2) + x[12 + c] + 24'sd64;
        sum[8 + c] = -(x[c] <<< 3)
                     + (x[4 + c] <<< 5) - (x[4 + c] <<< 1)
                     + (x[8 + c] <<< 7) - (x[8 + c] <<< 2) - x[8 + c]
                     + (x[12 + c] <<< 4) + (x[12 + c] <<< 1) + x[12 + c] + 24'sd64;
        sum[12 + c] = -(x[c] <<< 1) - x[c]
                      + (x[4 + c] <<< 3) + (x[4 + c] <<< 1)
                      - (x[8 + c] <<< 4) - (x[8 + c] <<< 2) - (x[8 + c] <<< 1)
                      + (x[12 + c] <<< 7) - (x[12 + c] <<< 1) + 24'sd64;
      end else begin
        sum[c] = (x[c] <<< 7) - (x[c] <<< 2) - x[c]
                 - (x[4 + c] <<< 5) - (x[4 + c] <<< 1) - x[4 + c]
                 - (x[8 + c] <<< 3)
                 - (x[12 + c] <<< 1) - x[12 + c] + 24'sd64;
        sum[4 + c] = -(x[c] <<< 5)
                     - (x[4 + c] <<< 7) + (x[4 + c] <<< 3)
                     + (x[8 + c] <<< 5) - (x[8 + c] <<< 1)
                     + (x[12 + c] <<< 3) + (x[12 + c] <<< 1) + 24'sd64;
        sum[8 + c] = (x[c] <<< 4) - (x[c] <<< 1)
                     + (x[4 + c] <<< 4) + (x[4 + c] <<< 3) + x[4 + c]
                     + (x[8 + c] <<< 7) - (x[8 + c] <<< 2) - x[8 + c]
                     - (x[12 + c] <<< 4) - (x[12 + c] <<< 2) - (x[12 + c] <<< 1) + 24'sd64;
        sum[12 + c] = (x[c] <<< 3)
                      + (x[4 + c] <<< 3) + (x[4 + c] <<< 2) + x[4 + c]
                      + (x[8 + c] <<< 4) + (x[8 + c] <<< 1) + x[8 + c]
                      + (x[12 + c] <<< 7) - (x[12 + c] <<< 1) + 24'sd64;
      end
    end
    for (int n = 0; n < 16; n++) begin
      scaled[n] = 17'(sum[n] >>> 7);
      if (!apply) y[n] = x[n];
      else if (scaled[n][16] != scaled[n][15]) y[n] = {scaled[n][16], {15{!scaled[n][16]}}};
      else y[n] = scaled[n][15:0];
    end
  end

endmodule
