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
  //
  // the rounding offset enters the multiplier's adder tree, halved where
  // the product is doubled, so that the second cycle has no carry chain.
  // an increment there was mapped as a ripple of 28 bits.
  logic signed [38:0] product [16];
  logic signed [38:0] product_q [16];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      product[n] = $signed(level[n][13:0]) * $signed({1'b0, scale}) + (twice ? 39'sd1024 : 39'sd2048);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (en) product_q[n] <= twice ? {product[n][37:0], 1'b0} : product[n];
    end
  end

  // the caller registers the clipped result
  logic keep [16];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      keep[n] = (product_q[n][38:27] == '0) || (product_q[n][38:27] == '1);
      if (keep[n]) coef[n] = product_q[n][27:12];
      else if (product_q[n][38]) coef[n] = -16'sd32768;
      else coef[n] = 16'sd32767;
    end
  end

endmodule
