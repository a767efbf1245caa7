module imd_rdo_dequant (
  input  logic               clk,
  input  logic               en,
  input  logic               twice,
  input  logic [23:0]        scale,
  input  logic signed [15:0] level [16],
  output logic signed [15:0] coef [16]
);

  // the scale comes shifted left by 12 minus the dequantizer shift, so
  // that the final shift is a fixed 12 and exact. levels never pass 4096
  // in magnitude, so only 14 bits enter the multipliers. twice doubles the
  // level instead of the scale, to keep the shape select off the scale's
  // wide fan-out. The level is split into its upper and lower seven bits,
  // which halves the depth of each multiplier; the two products and the
  // rounding offset are summed in the second cycle.
  logic signed [32:0] upper_q [16];
  logic signed [31:0] lower_q [16];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      logic signed [14:0] factor;
      factor = twice ? {level[n][13:0], 1'b0} : 15'(signed'(level[n][13:0]));
      if (en) upper_q[n] <= $signed(factor[14:7]) * $signed({1'b0, scale});
      if (en) lower_q[n] <= $signed({1'b0, factor[6:0]}) * $signed({1'b0, scale});
    end
  end

  logic signed [39:0] total [16];
  logic signed [27:0] scaled [16];
  logic               keep [16];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      total[n] = (40'(upper_q[n]) <<< 7) + 40'(lower_q[n]) + 40'sd2048;
      scaled[n] = 28'(total[n] >>> 12);
      keep[n] = (scaled[n][27:15] == '0) || (scaled[n][27:15] == '1);
    end
  end

  // the caller registers the clipped result
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      if (keep[n]) coef[n] = scaled[n][15:0];
      else if (scaled[n][27]) coef[n] = -16'sd32768;
      else coef[n] = 16'sd32767;
    end
  end

endmodule
