module imd_pred_params (
  input  logic               clk,
  input  logic               en,

  // unit references, cycle u
  input  logic [519:0]       ref_line,
  input  logic [1:0]         shape,
  input  logic               avail_left,
  input  logic               avail_above,

  // dc in cycle u+2, the others in u+1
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

  // dc sums and plane slopes, every span summed whole and chosen last, so
  // that the shape select drives one mux per bit
  logic [11:0] above_short;
  logic [11:0] above_long;
  logic [11:0] left_short;
  logic [11:0] left_long;
  logic [12:0] both_square;
  logic [12:0] both_wide;
  logic [12:0] both_tall;

  always_comb begin
    above_short = 12'd2;
    left_short = 12'd2;
    above_long = 12'd8;
    left_long = 12'd8;
    both_square = 13'd16;
    both_wide = 13'd10;
    both_tall = 13'd10;
    for (int k = 1; k <= 4; k++) begin
      above_short = above_short + 12'(sample(ref_line, k));
      left_short = left_short + 12'(sample(ref_line, -k));
      both_wide = both_wide + 13'(sample(ref_line, -k));
      both_tall = both_tall + 13'(sample(ref_line, k));
    end
    for (int k = 1; k <= 16; k++) begin
      above_long = above_long + 12'(sample(ref_line, k));
      left_long = left_long + 12'(sample(ref_line, -k));
      both_square = both_square + 13'(sample(ref_line, k)) + 13'(sample(ref_line, -k));
      both_wide = both_wide + 13'(sample(ref_line, k));
      both_tall = both_tall + 13'(sample(ref_line, -k));
    end
  end

  // plane slopes x 5 / 2048 on a side of 16 and x 13 / 128 on a side of 4,
  // after x 32, with the scale and rounding folded into the sums
  logic signed [24:0] slope_h_long;
  logic signed [24:0] slope_h_short;
  logic signed [24:0] slope_v_long;
  logic signed [24:0] slope_v_short;

  always_comb begin
    slope_h_long = 25'sd1024;
    slope_v_long = 25'sd1024;
    slope_h_short = 25'sd64;
    slope_v_short = 25'sd64;
    for (int k = 1; k <= 8; k++) begin
      slope_h_long = slope_h_long + 25'(160 * k) * ($signed({17'd0, sample(ref_line, 8 + k)})
                                                  - $signed({17'd0, sample(ref_line, 8 - k)}));
      slope_v_long = slope_v_long + 25'(160 * k) * ($signed({17'd0, sample(ref_line, -8 - k)})
                                                  - $signed({17'd0, sample(ref_line, -8 + k)}));
    end
    for (int k = 1; k <= 2; k++) begin
      slope_h_short = slope_h_short + 25'(416 * k) * ($signed({17'd0, sample(ref_line, 2 + k)})
                                                    - $signed({17'd0, sample(ref_line, 2 - k)}));
      slope_v_short = slope_v_short + 25'(416 * k) * ($signed({17'd0, sample(ref_line, -2 - k)})
                                                    - $signed({17'd0, sample(ref_line, -2 + k)}));
    end
  end

  // bilinear corner weight, worked out for every shape and chosen last
  logic [7:0] far_above;
  logic [7:0] far_left;
  logic [8:0] corner_square;
  logic [17:0] corner_wide;
  logic [17:0] corner_tall;
  logic signed [9:0] term_square;
  logic signed [9:0] term_wide;
  logic signed [9:0] term_tall;
  logic signed [9:0] term;

  assign far_above = wide ? sample(ref_line, 16) : sample(ref_line, 4);
  assign far_left = tall ? sample(ref_line, -16) : sample(ref_line, -4);
  assign corner_square = 9'(({1'b0, sample(ref_line, 16)} + {1'b0, sample(ref_line, -16)} + 9'd1) >> 1);
  assign corner_wide = ({6'd0, sample(ref_line, 16), 4'd0} + {8'd0, sample(ref_line, -4), 2'd0}) * 18'd13 + 18'd128;
  assign corner_tall = ({8'd0, sample(ref_line, 4), 2'd0} + {6'd0, sample(ref_line, -16), 4'd0}) * 18'd13 + 18'd128;
  assign term_square = $signed({1'b0, corner_square} << 1) - $signed({2'd0, sample(ref_line, 16)})
                     - $signed({2'd0, sample(ref_line, -16)});
  assign term_wide = $signed({1'b0, 9'(corner_wide >> 8)} << 1) - $signed({2'd0, sample(ref_line, 16)})
                   - $signed({2'd0, sample(ref_line, -4)});
  assign term_tall = $signed({1'b0, 9'(corner_tall >> 8)} << 1) - $signed({2'd0, sample(ref_line, 4)})
                   - $signed({2'd0, sample(ref_line, -16)});
  assign term = (shape == 2'd1) ? term_wide : (shape == 2'd2) ? term_tall : term_square;

  logic [11:0] s1_sum_above;
  logic [11:0] s1_sum_left;
  logic [12:0] s1_sum_both;
  logic signed [24:0] s1_slope_h;
  logic signed [24:0] s1_slope_v;
  logic [8:0] s1_far_sum;
  logic s1_wide;
  logic s1_tall;
  logic s1_avail_left;
  logic s1_avail_above;

  always_ff @(posedge clk) begin
    if (en) begin
      s1_sum_above <= wide ? above_long : above_short;
      s1_sum_left <= tall ? left_long : left_short;
      s1_sum_both <= (shape == 2'd1) ? both_wide : (shape == 2'd2) ? both_tall : both_square;
      s1_slope_h <= wide ? slope_h_long : slope_h_short;
      s1_slope_v <= tall ? slope_v_long : slope_v_short;
      s1_far_sum <= {1'b0, far_above} + {1'b0, far_left};
      s1_wide <= wide;
      s1_tall <= tall;
      s1_avail_left <= avail_left;
      s1_avail_above <= avail_above;
      bilinear_t <= term;
    end
  end

  // dc division: by 32 exactly, by 20 as x 25 / 512, single sides by
  // shifts after the rounding added above
  logic [17:0] scaled_both;
  logic [7:0] dc_value;

  assign scaled_both = (s1_wide && s1_tall) ? {1'b0, s1_sum_both, 4'd0} : 18'(s1_sum_both * 18'd25);

  always_comb begin
    if (s1_avail_left && s1_avail_above)
      dc_value = 8'(scaled_both >> 9);
    else if (s1_avail_left)
      dc_value = s1_tall ? 8'(s1_sum_left >> 4) : 8'(s1_sum_left >> 2);
    else if (s1_avail_above)
      dc_value = s1_wide ? 8'(s1_sum_above >> 4) : 8'(s1_sum_above >> 2);
    else
      dc_value = 8'd128;
  end

  always_ff @(posedge clk) begin
    if (en) dc <= dc_value;
  end

  assign plane_a = {s1_far_sum, 4'd0};
  assign plane_b = s1_wide ? 13'(s1_slope_h >>> 11) : 13'(s1_slope_h >>> 7);
  assign plane_c = s1_tall ? 13'(s1_slope_v >>> 11) : 13'(s1_slope_v >>> 7);

endmodule
