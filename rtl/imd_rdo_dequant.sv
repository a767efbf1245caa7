module imd_rdo_dequant (
  input  logic               clk,
  input  logic               en,
  input  logic [3:0]         shift,
  input  logic [15:0]        scale,
  input  logic signed [15:0] level [16],
  output logic signed [15:0] coef [16]
);

  // levels never pass 4096 in magnitude, so only 14 bits enter the
  // multipliers.
  logic signed [22:0] low_q [16];
  logic signed [22:0] high_q [16];
  logic [3:0]         shift_q;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (en) low_q[n] <= $signed(level[n][13:0]) * $signed({1'b0, scale[7:0]});
      if (en) high_q[n] <= $signed(level[n][13:0]) * $signed({1'b0, scale[15:8]});
    end
    if (en) shift_q <= shift;
  end

  logic signed [30:0] total [16];
  logic signed [26:0] scaled [16];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      total[n] = (31'(high_q[n]) <<< 8) + 31'(low_q[n]) + (31'sd1 <<< (shift_q - 4'd1));
      scaled[n] = 27'(total[n] >>> shift_q);
    end
  end

  // the caller registers the clipped result
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      if (scaled[n] > 27'sd32767) coef[n] = 16'sd32767;
      else if (scaled[n] < -27'sd32768) coef[n] = -16'sd32768;
      else coef[n] = 16'(scaled[n]);
    end
  end

endmodule
