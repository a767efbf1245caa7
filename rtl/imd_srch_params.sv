module imd_srch_params (
  input  logic             clk,
  input  logic             rst,

  input  logic             search_start,
  input  logic             refs_ready,
  input  logic             left_avail,
  input  logic             above_avail,

  // references of the CU, E[-16..32] of the square and the strip edges inside the CU
  input  logic [391:0]     square_ref,
  input  logic [3*136-1:0] row_ref,
  input  logic [3*136-1:0] column_ref,

  // parameters of the nine units, held until the next search
  output logic             params_ready,
  output logic [9*8-1:0]   unit_dc,
  output logic [9*16-1:0]  unit_plane_base,
  output logic [9*13-1:0]  unit_plane_b,
  output logic [9*13-1:0]  unit_plane_c,
  output logic [9*10-1:0]  unit_bilinear_t
);

  // unit and sweep position
  logic busy;
  logic [3:0] unit;
  logic [5:0] step;
  logic wide;
  logic tall;
  logic [5:0] height;
  logic [5:0] width;
  logic [5:0] sweep_end;

  assign wide = !(unit >= 4'd5);
  assign tall = !(unit >= 4'd1 && unit <= 4'd4);
  assign height = tall ? 6'd16 : 6'd4;
  assign width = wide ? 6'd16 : 6'd4;
  assign sweep_end = height + width;

  // The sweep reads E[-H] up to E[-1], then E[W] down to E[1], then E[0], one sample a cycle.
  logic signed [6:0] index;
  logic [7:0] sample;

  assign index = (step < height) ? $signed({1'b0, step}) - $signed({1'b0, height})
                                 : $signed({1'b0, sweep_end}) - $signed({1'b0, step});

  always_comb begin
    sample = '0;
    for (int p = 0; p < 9; p++) begin
      for (int k = -16; k <= 16; k++) begin
        logic hit;
        hit = (unit == 4'(p)) && (index == 7'(k));
        if (p >= 2 && p <= 4 && k >= 0)
          sample = sample | ({8{hit}} & row_ref[136*(p-2) + 8*k +: 8]);
        else if (p >= 2 && p <= 4 && k >= -4)
          sample = sample | ({8{hit}} & square_ref[8*(k + 16 - 4 * (p - 1)) +: 8]);
        else if (p >= 6 && k <= 0)
          sample = sample | ({8{hit}} & column_ref[136*(p-6) - 8*k +: 8]);
        else if (p >= 6 && k <= 4)
          sample = sample | ({8{hit}} & square_ref[8*(k + 16 + 4 * (p - 5)) +: 8]);
        else if (p == 0 || (p == 1 && k >= -4) || (p == 5 && k <= 4))
          sample = sample | ({8{hit}} & square_ref[8*(k + 16) +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      params_ready <= 1'b0;
    end else if (search_start) begin
      params_ready <= 1'b0;
    end else if (refs_ready) begin
      busy <= 1'b1;
    end else if (busy && step == sweep_end + 6'd6 && unit == 4'd8) begin
      busy <= 1'b0;
      params_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (refs_ready) begin
      unit <= '0;
      step <= '0;
    end else if (busy) begin
      if (step == sweep_end + 6'd6) begin
        unit <= unit + 4'd1;
        step <= '0;
      end else begin
        step <= step + 6'd1;
      end
    end
  end

  // The sample and its place in the sweep are registered, so the sums run one cycle behind
  // the sweep; tail[k] marks the steps after the last sum, one for each part of the arithmetic.
  logic [7:0] sample_held;
  logic add_valid;
  logic add_start;
  logic add_left;
  logic add_far_left;
  logic [5:0] tail;

  always_ff @(posedge clk) begin
    sample_held <= sample;
    add_start <= (step == 6'd0 || step == height);
    add_left <= (step == height);
    add_far_left <= (step == 6'd0);
  end

  always_ff @(posedge clk) begin
    if (rst || refs_ready) begin
      add_valid <= 1'b0;
      tail <= '0;
    end else begin
      add_valid <= busy && step < sweep_end;
      tail <= {tail[4:0], busy && step == sweep_end};
    end
  end

  // running sum and its running sum, which weights sample j by j
  logic [11:0] sum;
  logic [15:0] weighted;
  logic [11:0] left_sum;
  logic [15:0] left_weighted;
  logic [7:0] far_left;
  logic [7:0] far_above;
  logic [7:0] corner;

  always_ff @(posedge clk) begin
    if (add_valid) begin
      if (add_start) begin
        sum <= 12'(sample_held);
        weighted <= 16'(sample_held);
      end else begin
        sum <= sum + 12'(sample_held);
        weighted <= weighted + 16'(sum) + 16'(sample_held);
      end
    end
    if (add_valid && add_left) begin
      left_sum <= sum;
      left_weighted <= weighted;
    end
    if (add_valid && add_far_left)
      far_left <= sample_held;
    if (add_valid && add_left)
      far_above <= sample_held;
    if (tail[0])
      corner <= sample_held;
  end

  // gradients and dc sums
  logic signed [17:0] gradient_h;
  logic signed [17:0] gradient_v;
  logic [17:0] dc_sum;
  logic [7:0] dc;
  logic unit_left;
  logic unit_above;

  assign unit_left = (unit >= 4'd6) || left_avail;
  assign unit_above = (unit >= 4'd2 && unit <= 4'd4) || above_avail;

  always_ff @(posedge clk) begin
    if (tail[1]) begin
      gradient_h <= $signed({2'd0, weighted}) - $signed(18'({1'b0, sum} + {4'd0, corner}) << (wide ? 3 : 1));
      gradient_v <= $signed({2'd0, left_weighted})
                  - $signed(18'({1'b0, left_sum} + {4'd0, corner}) << (tall ? 3 : 1));
      dc_sum <= 18'(sum) + 18'(left_sum) + 18'd10;
    end
    if (tail[2]) begin
      if (unit_left && unit_above)
        dc <= (wide && tall) ? 8'((13'(sum) + 13'(left_sum) + 13'd16) >> 5)
                             : 8'((dc_sum * 18'd25) >> 9);
      else if (unit_left)
        dc <= tall ? 8'((left_sum + 12'd8) >> 4) : 8'((left_sum + 12'd2) >> 2);
      else if (unit_above)
        dc <= wide ? 8'((sum + 12'd8) >> 4) : 8'((sum + 12'd2) >> 2);
      else
        dc <= 8'd128;
    end
  end

  // plane slopes: x 5 / 2048 on a side of 16, x 13 / 128 on a side of 4, after x 32; the
  // products, the rounding and the x 7 of the offset take one step each
  logic signed [26:0] product_h;
  logic signed [26:0] product_v;
  logic signed [12:0] slope_h;
  logic signed [12:0] slope_v;
  logic signed [15:0] slope_h_far;
  logic signed [15:0] slope_v_far;

  always_ff @(posedge clk) begin
    if (tail[2]) begin
      product_h <= wide ? 27'(gradient_h) * 27'sd160 : 27'(gradient_h) * 27'sd416;
      product_v <= tall ? 27'(gradient_v) * 27'sd160 : 27'(gradient_v) * 27'sd416;
    end
    if (tail[3]) begin
      slope_h <= wide ? 13'((product_h + 27'sd1024) >>> 11) : 13'((product_h + 27'sd64) >>> 7);
      slope_v <= tall ? 13'((product_v + 27'sd1024) >>> 11) : 13'((product_v + 27'sd64) >>> 7);
    end
    if (tail[4]) begin
      slope_h_far <= wide ? 16'(slope_h) * 16'sd7 : 16'(slope_h);
      slope_v_far <= tall ? 16'(slope_v) * 16'sd7 : 16'(slope_v);
    end
  end

  // bilinear corner weight
  logic [17:0] mixed;
  logic [8:0] corner_weight;
  logic signed [9:0] bilinear_t;

  always_ff @(posedge clk) begin
    if (tail[1])
      mixed <= (wide ? {6'd0, far_above, 4'd0} + {8'd0, far_left, 2'd0}
                     : {8'd0, far_above, 2'd0} + {6'd0, far_left, 4'd0}) * 18'd13 + 18'd128;
    if (tail[2])
      bilinear_t <= 10'($signed({1'b0, corner_weight, 1'b0}) - $signed({3'd0, far_above}) - $signed({3'd0, far_left}));
  end

  assign corner_weight = (wide && tall) ? 9'(({1'b0, far_above} + {1'b0, far_left} + 9'd1) >> 1)
                                        : 9'(mixed >> 8);

  // plane offset at the unit's top-left sample: 16 (a + b) + 16 - slope_h (W/2 - 1) - slope_v (H/2 - 1)
  logic signed [15:0] plane_base;

  assign plane_base = $signed({3'd0, {1'b0, far_above} + {1'b0, far_left}, 4'd0}) + 16'sd16
                    - slope_h_far - slope_v_far;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 9; p++) begin
      if (tail[5] && unit == 4'(p)) begin
        unit_dc[8*p +: 8] <= dc;
        unit_plane_base[16*p +: 16] <= plane_base;
        unit_plane_b[13*p +: 13] <= slope_h;
        unit_plane_c[13*p +: 13] <= slope_v;
        unit_bilinear_t[10*p +: 10] <= bilinear_t;
      end
    end
  end

endmodule
