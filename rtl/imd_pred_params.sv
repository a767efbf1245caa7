module imd_pred_params (
  input  logic               clk,
  input  logic               en,

  // unit references, cycle u
  input  logic [519:0]       ref_line,
  input  logic [1:0]         shape,
  input  logic               avail_left,
  input  logic               avail_above,

  // bilinear_t in cycle u+1, the others in u+2
  output logic signed [9:0]  bilinear_t,
  output logic [7:0]         dc,
  output logic [12:0]        plane_a,
  output logic signed [12:0] plane_b,
  output logic signed [12:0] plane_c
);

  function automatic logic [7:0] sample(input logic [519:0] line, input int index);
    sample = line[8*(index+32) +: 8];
  endfunction

  logic wide;
  logic tall;

  assign wide = (shape != 2'd2);
  assign tall = (shape != 2'd1);

  // dc sums
  logic [11:0] sum_above;
  logic [11:0] sum_left;

  always_comb begin
    sum_above = '0;
    sum_left = '0;
    for (int k = 1; k <= 16; k++) begin
      if (k <= 4 || wide)
        sum_above = sum_above + 12'(sample(ref_line, k));
      if (k <= 4 || tall)
        sum_left = sum_left + 12'(sample(ref_line, -k));
    end
  end

  // plane gradients, weights 1 to 8 on the long side and 1 to 2 on the short side
  logic signed [14:0] gradient_h;
  logic signed [14:0] gradient_v;

  always_comb begin
    gradient_h = '0;
    gradient_v = '0;
    for (int k = 1; k <= 8; k++) begin
      if (wide)
        gradient_h = gradient_h + 15'(k) * ($signed({7'd0, sample(ref_line, 8 + k)})
                                           - $signed({7'd0, sample(ref_line, 8 - k)}));
      if (tall)
        gradient_v = gradient_v + 15'(k) * ($signed({7'd0, sample(ref_line, -8 - k)})
                                           - $signed({7'd0, sample(ref_line, -8 + k)}));
    end
    for (int k = 1; k <= 2; k++) begin
      if (!wide)
        gradient_h = gradient_h + 15'(k) * ($signed({7'd0, sample(ref_line, 2 + k)})
                                           - $signed({7'd0, sample(ref_line, 2 - k)}));
      if (!tall)
        gradient_v = gradient_v + 15'(k) * ($signed({7'd0, sample(ref_line, -2 - k)})
                                           - $signed({7'd0, sample(ref_line, -2 + k)}));
    end
  end

  // bilinear corner weight
  logic [7:0] far_above;
  logic [7:0] far_left;
  logic [8:0] corner_square;
  logic [17:0] corner_mixed;
  logic [8:0] corner;

  assign far_above = wide ? sample(ref_line, 16) : sample(ref_line, 4);
  assign far_left = tall ? sample(ref_line, -16) : sample(ref_line, -4);
  assign corner_square = 9'(({1'b0, far_above} + {1'b0, far_left} + 9'd1) >> 1);
  assign corner_mixed = (wide ? {6'd0, far_above, 4'd0} + {8'd0, far_left, 2'd0}
                              : {8'd0, far_above, 2'd0} + {6'd0, far_left, 4'd0}) * 18'd13 + 18'd128;
  assign corner = (wide && tall) ? corner_square : 9'(corner_mixed >> 8);

  logic [11:0] s1_sum_above;
  logic [11:0] s1_sum_left;
  logic signed [14:0] s1_gradient_h;
  logic signed [14:0] s1_gradient_v;
  logic [8:0] s1_far_sum;
  logic s1_wide;
  logic s1_tall;
  logic s1_avail_left;
  logic s1_avail_above;

  always_ff @(posedge clk) begin
    if (en) begin
      s1_sum_above <= sum_above;
      s1_sum_left <= sum_left;
      s1_gradient_h <= gradient_h;
      s1_gradient_v <= gradient_v;
      s1_far_sum <= {1'b0, far_above} + {1'b0, far_left};
      s1_wide <= wide;
      s1_tall <= tall;
      s1_avail_left <= avail_left;
      s1_avail_above <= avail_above;
      bilinear_t <= $signed({1'b0, corner} << 1) - $signed({2'd0, far_above}) - $signed({2'd0, far_left});
    end
  end

  // dc division: by 32 exactly, by 20 as x 25 / 512, single sides by shifts
  logic [12:0] sum_both;
  logic [17:0] scaled_both;
  logic [7:0] dc_value;

  assign sum_both = {1'b0, s1_sum_above} + {1'b0, s1_sum_left} + ((s1_wide && s1_tall) ? 13'd16 : 13'd10);
  assign scaled_both = (s1_wide && s1_tall) ? {1'b0, sum_both, 4'd0} : 18'(sum_both * 18'd25);

  always_comb begin
    if (s1_avail_left && s1_avail_above)
      dc_value = 8'(scaled_both >> 9);
    else if (s1_avail_left)
      dc_value = s1_tall ? 8'((s1_sum_left + 12'd8) >> 4) : 8'((s1_sum_left + 12'd2) >> 2);
    else if (s1_avail_above)
      dc_value = s1_wide ? 8'((s1_sum_above + 12'd8) >> 4) : 8'((s1_sum_above + 12'd2) >> 2);
    else
      dc_value = 8'd128;
  end

  // plane slopes: x 5 / 2048 on a side of 16, x 13 / 128 on a side of 4, after x 32
  logic signed [24:0] slope_h;
  logic signed [24:0] slope_v;

  assign slope_h = s1_wide ? (25'(s1_gradient_h) * 25'sd160 + 25'sd1024) >>> 11
                           : (25'(s1_gradient_h) * 25'sd416 + 25'sd64) >>> 7;
  assign slope_v = s1_tall ? (25'(s1_gradient_v) * 25'sd160 + 25'sd1024) >>> 11
                           : (25'(s1_gradient_v) * 25'sd416 + 25'sd64) >>> 7;

  always_ff @(posedge clk) begin
    if (en) begin
      dc <= dc_value;
      plane_a <= {s1_far_sum, 4'd0};
      plane_b <= 13'(slope_h);
      plane_c <= 13'(slope_v);
    end
  end

endmodule
