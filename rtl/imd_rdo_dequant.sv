module imd_rdo_dequant (
  input  logic               clk,
  input  logic               en,
  input  logic [23:0]        scale,
  input  logic signed [15:0] level [16],
  output logic signed [15:0] coef [16]
);

  // the scale comes shifted left by 12 minus the dequantizer shift, so
  // that the final shift is a fixed 12 and exact. levels never pass 4096
  // in magnitude, so only 14 bits enter the multipliers; the rounding
  // offset enters the low product.
  logic signed [26:0] low [16];
  logic signed [26:0] low_q [16];
  logic signed [26:0] high_q [16];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      low[n] = $signed(level[n][13:0]) * $signed({1'b0, scale[11:0]});
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (en) low_q[n] <= low[n] + 27'sd2048;
      if (en) high_q[n] <= $signed(level[n][13:0]) * $signed({1'b0, scale[23:12]});
    end
  end

  logic signed [27:0] scaled [16];
  logic               keep [16];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      scaled[n] = 28'(high_q[n]) + 28'(low_q[n] >>> 12);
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
