module imd_rdo_quant (
  input  logic               clk,
  input  logic               en,
  input  logic               strip,
  input  logic [15:0]        scale,
  input  logic signed [15:0] coef [16],
  output logic signed [15:0] level [16]
);

  // the square shifts by 18 and a strip by 19, with the intra offset 10/31
  localparam logic [31:0] OFFSET_SQUARE = 32'((64'd5 << 19) / 64'd31);
  localparam logic [31:0] OFFSET_STRIP = 32'((64'd5 << 20) / 64'd31);

  // the magnitude is taken as the one's complement, and the scale is added
  // once more for a negative coefficient, so no negation sits before the
  // multiplier.
  logic [14:0] ones [16];
  logic [15:0] sign;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      sign[n] = coef[n][15];
      ones[n] = coef[n][15] ? ~coef[n][14:0] : coef[n][14:0];
    end
  end

  logic [22:0] low_q [16];
  logic [22:0] high_q [16];
  logic [15:0] sign_q;
  logic        strip_q;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (en) low_q[n] <= ones[n] * scale[7:0];
      if (en) high_q[n] <= ones[n] * scale[15:8];
    end
    if (en) sign_q <= sign;
    if (en) strip_q <= strip;
  end

  logic [31:0] total [16];
  logic [12:0] magnitude [16];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      total[n] = {1'b0, high_q[n], 8'd0} + 32'(low_q[n]) + (sign_q[n] ? 32'(scale) : 32'd0)
               + (strip_q ? OFFSET_STRIP : OFFSET_SQUARE);
      magnitude[n] = strip_q ? 13'(total[n] >> 19) : 13'(total[n] >> 18);
    end
  end

  // magnitudes stay at 4096 or less, so 13 bits carry them
  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (en) level[n] <= sign_q[n] ? -16'(magnitude[n]) : 16'(magnitude[n]);
    end
  end

endmodule
