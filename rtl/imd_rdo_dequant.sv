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
  // product after the multiplier, because the shape select comes late and
  // fans out to every lane.
  logic signed [38:0] product [16];
  logic signed [38:0] product_q [16];

  always_comb begin
    for (int n = 0; n < 16; n++) product[n] = $signed(level[n][13:0]) * $signed({1'b0, scale});
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (en) product_q[n] <= twice ? {product[n][37:0], 1'b0} : product[n];
    end
  end

  // adding the rounding offset 2048 and shifting by 12 is the same as
  // adding one to the product shifted by 11 and halving that, so the
  // second cycle needs an increment instead of a full add
  logic signed [28:0] halves [16];
  logic signed [27:0] scaled [16];
  logic               keep [16];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      halves[n] = 29'($signed(product_q[n][38:11])) + 29'sd1;
      scaled[n] = halves[n][28:1];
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
