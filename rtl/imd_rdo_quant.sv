module imd_rdo_quant (
  input  logic               clk,
  input  logic               en,
  input  logic               strip,
  input  logic [15:0]        scale [4],
  input  logic signed [15:0] coef [16],
  output logic signed [15:0] level [16]
);

  // the square shifts by 18 and a strip by 19, with the intra offset 10/31
  localparam logic [31:0] OFFSET_SQUARE = 32'((64'd5 << 19) / 64'd31);
  localparam logic [31:0] OFFSET_STRIP = 32'((64'd5 << 20) / 64'd31);

  // the magnitude is taken as the one's complement, and the scale is added
  // once more for a negative coefficient, so no negation sits before the
  // multiplier. a negative coefficient also takes one unit of the final
  // shift off its sum, so that its level is the bitwise inverse.
  logic [14:0] ones [16];
  logic [15:0] sign;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      sign[n] = coef[n][15];
      ones[n] = coef[n][15] ? ~coef[n][14:0] : coef[n][14:0];
    end
  end

  logic [22:0]        low_q [16];
  logic [22:0]        high_q [16];
  logic [15:0]        sign_q;
  logic [15:0]        strip_q;
  logic signed [20:0] addend_pos;
  logic signed [20:0] addend_neg;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (en) low_q[n] <= ones[n] * scale[n / 4][7:0];
      if (en) high_q[n] <= ones[n] * scale[n / 4][15:8];
    end
    if (en) sign_q <= sign;
    if (en) addend_pos <= strip ? 21'(OFFSET_STRIP) : 21'(OFFSET_SQUARE);
    if (en) addend_neg <= strip ? 21'(scale[0]) + 21'(OFFSET_STRIP) - 21'sd524288 : 21'(scale[0]) + 21'(OFFSET_SQUARE) - 21'sd262144;
  end

  // a kept copy of the shift select for every coefficient, since synthesis
  // merges equal flops
  for (genvar n = 0; n < 16; n++) begin : strip_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (en) strip_q[n] <= strip;
    end
  end

  logic signed [32:0] total [16];
  logic signed [15:0] shifted [16];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      total[n] = $signed({2'b0, high_q[n], 8'd0}) + $signed({10'd0, low_q[n]}) + (sign_q[n] ? addend_neg : addend_pos);
      shifted[n] = strip_q[n] ? 16'(total[n] >>> 19) : 16'(total[n] >>> 18);
    end
  end

  // magnitudes stay at 4096 or less
  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (en) level[n] <= sign_q[n] ? ~shifted[n] : shifted[n];
    end
  end

endmodule
