module imd_srch_pred #(
  parameter logic [8:0] REACH = 9'h1ff
) (
  input  logic                    clk,

  // line, cycle t
  input  logic [5:0]              mode,
  input  logic                    column,
  input  logic [3:0]              line,
  input  logic [3:0]              first,
  input  logic [3:0]              unit,

  // steps of the line's mode, cycle t: along the main axis for k = 4b + row + 1 (b = 0 to 3),
  // across it for k = 1 to 16
  input  logic [4*12-1:0]         main_steps,
  input  logic [16*12-1:0]        cross_steps,

  // references and unit parameters, held through the search
  input  logic [391:0]            square_ref,
  input  logic [3*136-1:0]        row_ref,
  input  logic [3*136-1:0]        column_ref,
  input  logic [9*8-1:0]          unit_dc,
  input  logic [9*16-1:0]         unit_plane_base,
  input  logic [9*13-1:0]         unit_plane_b,
  input  logic [9*13-1:0]         unit_plane_c,
  input  logic [9*10-1:0]         unit_bilinear_t,

  // four samples, registered at the end of cycle t + 4
  output logic [31:0]             pred
);

  function automatic logic [7:0] square_sample(input int index);
    square_sample = square_ref[8*(index+16) +: 8];
  endfunction

  // stage 0: reference index of every sample in the unit's own coordinates

  logic is_x;
  logic is_y;
  logic is_xy;
  logic is_horizontal;
  logic [5:0] main_whole;
  logic [5:0] main_nearest;
  logic signed [7:0] index [4];

  assign is_x = (mode >= 6'd3) && (mode <= 6'd11);
  assign is_y = (mode >= 6'd25);
  assign is_xy = (mode >= 6'd13) && (mode <= 6'd23);
  assign is_horizontal = (mode == 6'd24);

  always_comb begin
    main_whole = '0;
    main_nearest = '0;
    for (int b = 0; b < 4; b++) begin
      main_whole = main_whole | ({6{line[3:2] == 2'(b)}} & main_steps[12*b+6 +: 6]);
      main_nearest = main_nearest | ({6{line[3:2] == 2'(b)}} & main_steps[12*b +: 6]);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_index
    logic [4:0] position;
    logic [5:0] cross_whole;
    logic [5:0] cross_nearest;
    logic signed [7:0] along;
    logic signed [7:0] near;

    assign position = {1'b0, first} + 5'(c);

    always_comb begin
      cross_whole = '0;
      cross_nearest = '0;
      for (int b = 0; b < 4; b++) begin
        cross_whole = cross_whole | ({6{first[3:2] == 2'(b)}} & cross_steps[12*(4*b+c)+6 +: 6]);
        cross_nearest = cross_nearest | ({6{first[3:2] == 2'(b)}} & cross_steps[12*(4*b+c) +: 6]);
      end
    end
    assign along = $signed({3'd0, position}) + 8'sd1;
    assign near = $signed({4'd0, line}) + 8'sd1;

    // modes 13 to 23 take the row above where the ray meets it, as the standard decides
    always_comb begin
      if (!column) begin
        if (is_x)
          index[c] = along + $signed({2'd0, main_nearest});
        else if (is_xy && cross_whole > {2'd0, line})
          index[c] = along - $signed({2'd0, main_nearest});
        else if (is_xy)
          index[c] = $signed({2'd0, cross_nearest}) - near;
        else if (is_horizontal)
          index[c] = -near;
        else
          index[c] = along;
      end else begin
        if (is_xy && main_whole > {1'b0, position})
          index[c] = near - $signed({2'd0, cross_nearest});
        else if (is_xy)
          index[c] = $signed({2'd0, main_nearest}) - along;
        else
          index[c] = -along - $signed({2'd0, main_nearest});
      end
    end
  end

  // left sample of the line for the bilinear mode
  logic [7:0] left_sample;

  always_comb begin
    left_sample = '0;
    for (int p = 0; p < 9; p++) begin
      for (int y = 0; y < ((p >= 1 && p <= 4) ? 4 : 16); y++) begin
        logic hit;
        hit = REACH[p] && unit == 4'(p) && line == 4'(y);
        if (p >= 6)
          left_sample = left_sample | ({8{hit}} & column_ref[136*(p-6) + 8*(y+1) +: 8]);
        else if (p >= 2 && p <= 4)
          left_sample = left_sample | ({8{hit}} & square_sample(-4 * (p - 1) - 1 - y));
        else
          left_sample = left_sample | ({8{hit}} & square_sample(-1 - y));
      end
    end
  end

  // parameters of the line's unit
  logic [7:0] dc;
  logic signed [15:0] plane_base;
  logic signed [12:0] plane_b;
  logic signed [12:0] plane_c;
  logic signed [9:0] bilinear_t;
  logic [7:0] far_above;
  logic [7:0] far_left;

  always_comb begin
    dc = '0;
    plane_base = '0;
    plane_b = '0;
    plane_c = '0;
    bilinear_t = '0;
    far_above = '0;
    far_left = '0;
    for (int p = 0; p < 9; p++) begin
      if (REACH[p] && unit == 4'(p)) begin
        dc = unit_dc[8*p +: 8];
        plane_base = unit_plane_base[16*p +: 16];
        plane_b = unit_plane_b[13*p +: 13];
        plane_c = unit_plane_c[13*p +: 13];
        bilinear_t = unit_bilinear_t[10*p +: 10];
        if (p == 0) begin
          far_above = square_sample(16);
          far_left = square_sample(-16);
        end else if (p == 1) begin
          far_above = square_sample(16);
          far_left = square_sample(-4);
        end else if (p < 5) begin
          far_above = row_ref[136*(p-2) + 8*16 +: 8];
          far_left = square_sample(-4 * p);
        end else if (p == 5) begin
          far_above = square_sample(4);
          far_left = square_sample(-16);
        end else begin
          far_above = square_sample(4 * (p - 4));
          far_left = column_ref[136*(p-6) + 8*16 +: 8];
        end
      end
    end
  end

  logic signed [7:0] s1_index [4];
  logic [3:0] s1_unit;
  logic [3:0] s1_line;
  logic [1:0] s1_block;
  logic [7:0] s1_left;
  logic s1_dc;
  logic s1_plane;
  logic s1_bilinear;
  logic s1_wide;
  logic s1_tall;
  logic [7:0] s1_dc_value;
  logic signed [15:0] s1_plane_base;
  logic signed [12:0] s1_plane_b;
  logic signed [18:0] s1_plane_c_y;
  logic signed [13:0] s1_t_times_y;
  logic [7:0] s1_far_above;
  logic [7:0] s1_far_left;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++)
      s1_index[c] <= index[c];
    s1_unit <= unit;
    s1_line <= line;
    s1_block <= first[3:2];
    s1_left <= left_sample;
    s1_dc <= (mode == 6'd0);
    s1_plane <= (mode == 6'd1);
    s1_bilinear <= (mode == 6'd2);
    s1_wide <= !(unit >= 4'd5);
    s1_tall <= !(unit >= 4'd1 && unit <= 4'd4);
    s1_dc_value <= dc;
    s1_plane_base <= plane_base;
    s1_plane_b <= plane_b;
    s1_plane_c_y <= 19'(18'(plane_c) * 18'($signed({1'b0, line})));
    s1_t_times_y <= 14'(bilinear_t) * 14'($signed({1'b0, line}));
    s1_far_above <= far_above;
    s1_far_left <= far_left;
  end

  // stage 1: reference index of every sample in the sources that this lane can reach
  //
  // Every unit's reference array is a piece of the square's array or of an inner row or
  // column, so each sample selects from the union of the sources that this lane can reach.

  logic signed [7:0] s2_square_index [4];
  logic [4:0] s2_edge_index [4];
  logic [5:0] s2_edge_select [4];

  for (genvar c = 0; c < 4; c++) begin : g_map
    logic signed [7:0] k;
    logic signed [7:0] square_index;
    logic [4:0] edge_index;
    logic [5:0] edge_select;

    assign k = s1_index[c];

    always_comb begin
      square_index = '0;
      edge_index = '0;
      edge_select = '0;
      for (int p = 0; p < 9; p++) begin
        if (REACH[p] && s1_unit == 4'(p)) begin
          if (p == 0) begin
            square_index = (k < -8'sd16) ? -8'sd16 : (k > 8'sd32) ? 8'sd32 : k;
          end else if (p == 1) begin
            square_index = (k < -8'sd8) ? -8'sd8 : (k > 8'sd32) ? 8'sd32 : k;
          end else if (p < 5) begin
            if (k >= 0) begin
              edge_select[p-2] = 1'b1;
              edge_index = (k > 8'sd16) ? 5'd16 : 5'(k);
            end else begin
              square_index = ((k < -8'sd8) ? -8'sd8 : k) - 8'(4 * (p - 1));
              if (square_index < -8'sd16)
                square_index = -8'sd16;
            end
          end else if (p == 5) begin
            square_index = (k < -8'sd16) ? -8'sd16 : (k > 8'sd8) ? 8'sd8 : k;
          end else begin
            if (k <= 0) begin
              edge_select[p-3] = 1'b1;
              edge_index = (k < -8'sd16) ? 5'd16 : 5'(-k);
            end else begin
              square_index = ((k > 8'sd8) ? 8'sd8 : k) + 8'(4 * (p - 5));
              if (square_index > 8'sd32)
                square_index = 8'sd32;
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      s2_square_index[c] <= square_index;
      s2_edge_index[c] <= edge_index;
      s2_edge_select[c] <= edge_select;
    end
  end

  // K + c * S + (E[x+1] * (H-1-y) << log2 W), the standard's bilinear form along a row, with
  // strips scaled by 4 to a shift of 9; plane is K + c * S with a shift of 5
  logic [4:0] y_plus;
  logic [3:0] left_weight;
  logic [3:0] above_weight;
  logic [3:0] below_weight;
  logic [11:0] horizontal;
  logic [12:0] vertical;
  logic signed [18:0] term [4];
  logic signed [18:0] slope_part [2];

  assign y_plus = {1'b0, s1_line} + 5'd1;
  assign left_weight = s1_wide ? 4'd15 - {s1_block, 2'd0} : 4'd3;
  assign above_weight = {s1_block, 2'd1};
  assign below_weight = (s1_tall ? 4'd15 : 4'd3) - s1_line;
  assign horizontal = 12'(s1_left * left_weight) + 12'(s1_far_above * above_weight);
  assign vertical = 13'(s1_far_left * y_plus);

  // the products by the line, c y and t y, are taken a stage early
  always_comb begin
    if (s1_plane) begin
      term[0] = 19'(s1_plane_base);
      term[1] = 19'(19'(s1_plane_b) * 19'({s1_block, 2'd0}));
      term[2] = s1_plane_c_y;
      term[3] = 19'sd0;
      slope_part[0] = 19'(s1_plane_b);
      slope_part[1] = 19'sd0;
    end else begin
      term[0] = $signed({7'd0, horizontal} << (s1_wide ? 4 : 6));
      term[1] = $signed({6'd0, vertical} << (s1_tall ? 4 : 6));
      term[2] = 19'(19'(s1_t_times_y) * 19'({s1_block, 2'd0})) <<< ((s1_wide && s1_tall) ? 0 : 2);
      term[3] = 19'sd256;
      slope_part[0] = ($signed({11'd0, s1_far_above}) - $signed({11'd0, s1_left})) <<< (s1_wide ? 4 : 6);
      slope_part[1] = 19'(s1_t_times_y) <<< ((s1_wide && s1_tall) ? 0 : 2);
    end
  end

  logic signed [18:0] s2_term [4];
  logic signed [18:0] s2_slope_part [2];
  logic [7:0] s2_dc_value;
  logic [3:0] s2_weight;
  logic [2:0] s2_weight_shift;
  logic s2_dc;
  logic s2_ramp;
  logic s2_bilinear;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      s2_term[i] <= term[i];
    s2_slope_part[0] <= slope_part[0];
    s2_slope_part[1] <= slope_part[1];
    s2_dc_value <= s1_dc_value;
    s2_weight <= below_weight;
    s2_weight_shift <= (s1_wide && !s1_tall) ? 3'd6 : 3'd4;
    s2_dc <= s1_dc;
    s2_ramp <= s1_plane || s1_bilinear;
    s2_bilinear <= s1_bilinear;
  end

  // stage 2: one reference sample per predicted sample, and the ramp of the line
  logic [7:0] s3_tap [4];
  logic signed [18:0] s3_k;
  logic signed [18:0] s3_s;
  logic signed [18:0] s3_s3;
  logic [3:0] s3_weight;
  logic [2:0] s3_weight_shift;
  logic s3_ramp;
  logic s3_bilinear;

  for (genvar c = 0; c < 4; c++) begin : g_tap
    logic [7:0] square_value;
    logic [7:0] edge_value;

    always_comb begin
      square_value = '0;
      for (int j = -16; j <= 32; j++) begin
        square_value = square_value | ({8{s2_square_index[c] == 8'(j)}} & square_sample(j));
      end
    end

    always_comb begin
      edge_value = '0;
      for (int s = 0; s < 3; s++) begin
        for (int e = 0; e <= 16; e++) begin
          if (REACH[s+2] && s2_edge_select[c][s] && s2_edge_index[c] == 5'(e))
            edge_value = edge_value | row_ref[136*s + 8*e +: 8];
          if (REACH[s+6] && s2_edge_select[c][s+3] && s2_edge_index[c] == 5'(e))
            edge_value = edge_value | column_ref[136*s + 8*e +: 8];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (s2_dc)
        s3_tap[c] <= s2_dc_value;
      else if (s2_edge_select[c] != '0)
        s3_tap[c] <= edge_value;
      else
        s3_tap[c] <= square_value;
    end
  end

  always_ff @(posedge clk) begin
    s3_k <= (s2_term[0] + s2_term[1]) + (s2_term[2] + s2_term[3]);
    s3_s <= s2_slope_part[0] + s2_slope_part[1];
    s3_s3 <= (s2_slope_part[0] + s2_slope_part[1]) + ((s2_slope_part[0] + s2_slope_part[1]) <<< 1);
    s3_weight <= s2_weight;
    s3_weight_shift <= s2_weight_shift;
    s3_ramp <= s2_ramp;
    s3_bilinear <= s2_bilinear;
  end

  // stage 3: ramp of every sample and the bilinear weight of its above sample
  logic [7:0] s4_tap [4];
  logic signed [18:0] s4_ramp_value [4];
  logic [17:0] s4_above [4];
  logic s4_ramp;
  logic s4_bilinear;

  for (genvar c = 0; c < 4; c++) begin : g_ramp
    logic signed [18:0] slope_term;

    if (c == 0) begin : g_first
      assign slope_term = '0;
    end else if (c == 3) begin : g_last
      assign slope_term = s3_s3;
    end else begin : g_middle
      assign slope_term = s3_s <<< (c - 1);
    end

    always_ff @(posedge clk) begin
      s4_tap[c] <= s3_tap[c];
      s4_ramp_value[c] <= s3_k + slope_term;
      s4_above[c] <= s3_bilinear ? 18'(s3_tap[c] * s3_weight) << s3_weight_shift : 18'd0;
    end
  end

  always_ff @(posedge clk) begin
    s4_ramp <= s3_ramp;
    s4_bilinear <= s3_bilinear;
  end

  // stage 4: sample values
  for (genvar c = 0; c < 4; c++) begin : g_value
    logic signed [18:0] value;
    logic signed [18:0] shifted;
    logic [7:0] sample;

    assign value = s4_ramp_value[c] + $signed(19'(s4_above[c]));
    assign shifted = s4_bilinear ? value >>> 9 : value >>> 5;
    assign sample = (shifted < 0) ? 8'd0 : (shifted > 19'sd255) ? 8'd255 : shifted[7:0];

    always_ff @(posedge clk) begin
      pred[8*c +: 8] <= s4_ramp ? sample : s4_tap[c];
    end
  end

endmodule
