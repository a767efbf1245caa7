module imd_pred_row #(
  parameter int N = 4
) (
  input  logic           clk,
  input  logic           en,

  // line, cycle t
  input  logic [5:0]     mode,
  input  logic           column,
  input  logic [3:0]     line,
  input  logic [3:0]     first,
  input  logic [1:0]     shape,

  // unit references from cycle t+1, bilinear and plane parameters from
  // t+2, dc from t+3
  input  logic [519:0]   ref_line,
  input  logic [9:0]     bilinear_t,
  input  logic [7:0]     dc,
  input  logic [12:0]    plane_a,
  input  logic [12:0]    plane_b,
  input  logic [12:0]    plane_c,

  output logic [8*N-1:0] pred
);

  localparam int W = N + 3;
  localparam int DELTA_BITS = (N > 4) ? 4 : 2;
  localparam int EXT_A = 63 + 2 * W;

  // a four-sample line only ever reads its cross window between E[-17] and E[22]
  localparam int B_LOW = (N > 4) ? -31 - W : -17;
  localparam int B_HIGH = (N > 4) ? 32 : 16;
  localparam int EXT_B = B_HIGH - B_LOW + W;

  // angle step of each mode along x and along y, as a multiplier and a shift
  function automatic logic [10:0] step_x(input logic [5:0] mode);
    case (mode)
      6'd0: step_x = {7'd0, 4'd0};
      6'd1: step_x = {7'd0, 4'd0};
      6'd2: step_x = {7'd0, 4'd0};
      6'd3: step_x = {7'd11, 4'd2};
      6'd4: step_x = {7'd2, 4'd0};
      6'd5: step_x = {7'd11, 4'd3};
      6'd6: step_x = {7'd1, 4'd0};
      6'd7: step_x = {7'd93, 4'd7};
      6'd8: step_x = {7'd1, 4'd1};
      6'd9: step_x = {7'd93, 4'd8};
      6'd10: step_x = {7'd1, 4'd2};
      6'd11: step_x = {7'd1, 4'd3};
      6'd12: step_x = {7'd0, 4'd0};
      6'd13: step_x = {7'd1, 4'd3};
      6'd14: step_x = {7'd1, 4'd2};
      6'd15: step_x = {7'd93, 4'd8};
      6'd16: step_x = {7'd1, 4'd1};
      6'd17: step_x = {7'd93, 4'd7};
      6'd18: step_x = {7'd1, 4'd0};
      6'd19: step_x = {7'd11, 4'd3};
      6'd20: step_x = {7'd2, 4'd0};
      6'd21: step_x = {7'd11, 4'd2};
      6'd22: step_x = {7'd4, 4'd0};
      6'd23: step_x = {7'd8, 4'd0};
      6'd24: step_x = {7'd0, 4'd0};
      6'd25: step_x = {7'd8, 4'd0};
      6'd26: step_x = {7'd4, 4'd0};
      6'd27: step_x = {7'd11, 4'd2};
      6'd28: step_x = {7'd2, 4'd0};
      6'd29: step_x = {7'd11, 4'd3};
      6'd30: step_x = {7'd1, 4'd0};
      6'd31: step_x = {7'd93, 4'd7};
      6'd32: step_x = {7'd1, 4'd1};
      default: step_x = '0;
    endcase
  endfunction

  function automatic logic [10:0] step_y(input logic [5:0] mode);
    case (mode)
      6'd0: step_y = {7'd0, 4'd0};
      6'd1: step_y = {7'd0, 4'd0};
      6'd2: step_y = {7'd0, 4'd0};
      6'd3: step_y = {7'd93, 4'd8};
      6'd4: step_y = {7'd1, 4'd1};
      6'd5: step_y = {7'd93, 4'd7};
      6'd6: step_y = {7'd1, 4'd0};
      6'd7: step_y = {7'd11, 4'd3};
      6'd8: step_y = {7'd2, 4'd0};
      6'd9: step_y = {7'd11, 4'd2};
      6'd10: step_y = {7'd4, 4'd0};
      6'd11: step_y = {7'd8, 4'd0};
      6'd12: step_y = {7'd0, 4'd0};
      6'd13: step_y = {7'd8, 4'd0};
      6'd14: step_y = {7'd4, 4'd0};
      6'd15: step_y = {7'd11, 4'd2};
      6'd16: step_y = {7'd2, 4'd0};
      6'd17: step_y = {7'd11, 4'd3};
      6'd18: step_y = {7'd1, 4'd0};
      6'd19: step_y = {7'd93, 4'd7};
      6'd20: step_y = {7'd1, 4'd1};
      6'd21: step_y = {7'd93, 4'd8};
      6'd22: step_y = {7'd1, 4'd2};
      6'd23: step_y = {7'd1, 4'd3};
      6'd24: step_y = {7'd0, 4'd0};
      6'd25: step_y = {7'd1, 4'd3};
      6'd26: step_y = {7'd1, 4'd2};
      6'd27: step_y = {7'd93, 4'd8};
      6'd28: step_y = {7'd1, 4'd1};
      6'd29: step_y = {7'd93, 4'd7};
      6'd30: step_y = {7'd1, 4'd0};
      6'd31: step_y = {7'd11, 4'd3};
      6'd32: step_y = {7'd2, 4'd0};
      default: step_y = '0;
    endcase
  endfunction

  // whole part saturates at 63, past every reference end
  function automatic logic [10:0] angle_step(input logic [6:0] mult, input logic [3:0] shift,
                                             input logic [4:0] k);
    logic [11:0] product;
    logic [16:0] fixed;
    logic [11:0] whole;
    case (mult)
      7'd1: product = {7'd0, k};
      7'd2: product = {6'd0, k, 1'b0};
      7'd4: product = {5'd0, k, 2'b0};
      7'd8: product = {4'd0, k, 3'b0};
      7'd11: product = 12'(k) * 12'd11;
      7'd93: product = 12'(k) * 12'd93;
      default: product = '0;
    endcase
    fixed = {product, 5'd0} >> shift;
    whole = fixed[16:5];
    angle_step = {(whole > 12'd63) ? 6'd63 : whole[5:0], fixed[4:0]};
  endfunction

  function automatic logic signed [8:0] clamp(input logic signed [8:0] position, input int low,
                                              input int high);
    if (position > 9'(high))
      clamp = 9'(high);
    else if (position < 9'(low))
      clamp = 9'(low);
    else
      clamp = position;
  endfunction

  // stage 1: geometry of the line

  logic [3:0] start;
  logic is_dc;
  logic is_plane;
  logic is_bilinear;
  logic is_vertical;
  logic is_horizontal;
  logic is_x;
  logic is_y;
  logic is_xy;
  logic forward;
  logic [6:0] line_mult;
  logic [3:0] line_shift;
  logic [6:0] cross_mult;
  logic [3:0] cross_shift;
  logic [10:0] line_step;
  logic [10:0] cross_step [N];
  logic [5:0] line_whole;
  logic [5:0] cross_whole0;
  logic signed [8:0] base_a;
  logic signed [8:0] base_b;
  logic reverse_b;
  logic use_b [N];
  logic [DELTA_BITS-1:0] delta [N];
  logic [4:0] fraction [N];

  // a sixteen-sample line always starts at 0
  assign start = (N > 4) ? 4'd0 : first;

  assign is_dc = (mode == 6'd0);
  assign is_plane = (mode == 6'd1);
  assign is_bilinear = (mode == 6'd2);
  assign is_vertical = (mode == 6'd12);
  assign is_horizontal = (mode == 6'd24);
  assign is_x = (mode >= 6'd3) && (mode <= 6'd11);
  assign is_y = (mode >= 6'd25);
  assign is_xy = (mode >= 6'd13) && (mode <= 6'd23);
  assign forward = is_x || is_y;

  // a row line steps along x with the row, a column line along y with the column
  logic [10:0] mode_x;
  logic [10:0] mode_y;

  assign mode_x = step_x(mode);
  assign mode_y = step_y(mode);
  assign line_mult = column ? mode_y[10:4] : mode_x[10:4];
  assign line_shift = column ? mode_y[3:0] : mode_x[3:0];
  assign cross_mult = column ? mode_x[10:4] : mode_y[10:4];
  assign cross_shift = column ? mode_x[3:0] : mode_y[3:0];
  assign line_step = angle_step(line_mult, line_shift, {1'b0, line} + 5'd1);
  assign line_whole = line_step[10:5];

  for (genvar c = 0; c < N; c++) begin : g_cross
    assign cross_step[c] = angle_step(cross_mult, cross_shift, {1'b0, start} + 5'd1 + 5'(c));
  end
  assign cross_whole0 = cross_step[0][10:5];

  always_comb begin
    base_a = '0;
    if (!column) begin
      if (is_x)
        base_a = $signed({5'd0, start}) + $signed({3'd0, line_whole});
      else if (is_xy)
        base_a = $signed({5'd0, start}) - $signed({3'd0, line_whole}) + 9'sd2;
      else
        base_a = $signed({5'd0, start}) + 9'sd1;
    end else begin
      if (is_y)
        base_a = -($signed({5'd0, start}) + $signed({3'd0, line_whole}));
      else if (is_xy)
        base_a = $signed({3'd0, line_whole}) - $signed({5'd0, start}) - 9'sd2;
      else
        base_a = -($signed({5'd0, start}) + 9'sd1);
    end
  end

  always_comb begin
    base_b = '0;
    if (!column) begin
      if (is_xy)
        base_b = $signed({3'd0, cross_whole0}) - $signed({5'd0, line}) - 9'sd2;
      else if (is_y)
        base_b = -($signed({5'd0, line}) + $signed({3'd0, cross_whole0}));
      else
        base_b = -($signed({5'd0, line}) + 9'sd1);
    end else begin
      if (is_xy)
        base_b = $signed({5'd0, line}) - $signed({3'd0, cross_whole0}) + 9'sd2;
      else if (is_x)
        base_b = $signed({5'd0, line}) + $signed({3'd0, cross_whole0});
      else
        base_b = $signed({5'd0, line}) + 9'sd1;
    end
  end

  // windows are cut in ascending order, and column windows are turned round in stage 2
  logic signed [8:0] cut_a;
  logic signed [8:0] cut_b;

  assign reverse_b = column ? is_xy : is_y;

  always_comb begin
    if (!column)
      cut_a = forward ? base_a : base_a - 9'sd3;
    else
      cut_a = forward ? base_a - 9'(N + 2) : base_a - 9'(N - 1);
  end

  assign cut_b = reverse_b ? base_b - 9'(W - 1) : base_b;

  for (genvar c = 0; c < N; c++) begin : g_sample
    logic [5:0] step_difference;
    logic cross_part;

    assign step_difference = cross_step[c][10:5] - cross_whole0;

    // modes 13 to 23 take the left column where the ray meets it below the corner
    always_comb begin
      if (!column)
        cross_part = (is_xy && (cross_step[c][10:5] <= {2'd0, line}))
                     || is_y || is_horizontal || is_bilinear;
      else
        cross_part = (is_xy && ({2'd0, start} + 6'(c) < line_whole))
                     || is_x || is_vertical || is_bilinear;
    end

    assign use_b[c] = cross_part && !is_bilinear;
    assign fraction[c] = cross_part ? cross_step[c][4:0] : line_step[4:0];

    if (N > 4) begin : g_wide
      assign delta[c] = (step_difference > 6'd15) ? 4'd15 : step_difference[3:0];
    end else begin : g_narrow
      assign delta[c] = (step_difference > 6'(c)) ? 2'(c) : step_difference[1:0];
    end
  end

  // plane and bilinear sizes along and across the line
  logic [2:0] log2_width;
  logic [2:0] log2_height;
  logic [2:0] log2_along;
  logic [2:0] log2_across;
  logic signed [4:0] along_offset;
  logic signed [4:0] across_offset;

  assign log2_width = (shape == 2'd2) ? 3'd2 : 3'd4;
  assign log2_height = (shape == 2'd1) ? 3'd2 : 3'd4;
  assign log2_along = column ? log2_height : log2_width;
  assign log2_across = column ? log2_width : log2_height;
  assign along_offset = $signed({1'b0, start}) - ((log2_along == 3'd4) ? 5'sd7 : 5'sd1);
  assign across_offset = $signed({1'b0, line}) - ((log2_across == 3'd4) ? 5'sd7 : 5'sd1);

  logic signed [8:0] s1_cut_a;
  logic signed [8:0] s1_cut_b;
  logic s1_column;
  logic s1_reverse_b;
  logic s1_forward;
  logic s1_use_b [N];
  logic [DELTA_BITS-1:0] s1_delta [N];
  logic [4:0] s1_fraction [N];
  logic s1_dc;
  logic s1_plane;
  logic s1_bilinear;
  logic s1_copy;
  logic [3:0] s1_line;
  logic [5:0] s1_line_triple;
  logic [3:0] s1_start;
  logic [1:0] s1_shape;
  logic [2:0] s1_log2_along;
  logic [2:0] s1_log2_across;
  logic signed [4:0] s1_along_offset;
  logic signed [4:0] s1_across_offset;
  logic [3:0] s1_near_weight;
  logic [3:0] s1_bilinear_weight;

  always_ff @(posedge clk) begin
    if (en) begin
      s1_cut_a <= clamp(cut_a, -31 - W, 32);
      s1_cut_b <= clamp(cut_b, B_LOW, B_HIGH);
      s1_column <= column;
      s1_reverse_b <= reverse_b;
      s1_forward <= forward;
      for (int c = 0; c < N; c++) begin
        s1_use_b[c] <= use_b[c];
        s1_delta[c] <= delta[c];
        s1_fraction[c] <= fraction[c];
      end
      s1_dc <= is_dc;
      s1_plane <= is_plane;
      s1_bilinear <= is_bilinear;
      s1_copy <= is_vertical || is_horizontal;
      s1_line <= line;
      s1_line_triple <= 6'(3 * line);
      s1_start <= start;
      s1_shape <= shape;
      s1_log2_along <= log2_along;
      s1_log2_across <= log2_across;
      s1_along_offset <= along_offset;
      s1_across_offset <= across_offset;
      s1_near_weight <= 4'((5'd1 << log2_along) - {1'b0, start} - 5'd1);
      s1_bilinear_weight <= 4'((5'd1 << log2_across) - {1'b0, line} - 5'd1);
    end
  end

  // stage 2: windows and taps

  logic [8*EXT_A-1:0] extended_a;
  logic [8*EXT_B-1:0] extended_b;
  logic [6:0] offset_a;
  logic [6:0] offset_b;
  logic [7:0] window_a [W];
  logic [7:0] window_b [W];

  // indices past either end repeat the end sample
  for (genvar i = 0; i < EXT_A; i++) begin : g_extend_a
    localparam int INDEX = i - 31 - W;
    localparam int CLAMPED = (INDEX > 32) ? 32 : (INDEX < -32) ? -32 : INDEX;
    assign extended_a[8*i +: 8] = ref_line[8*(CLAMPED+32) +: 8];
  end
  for (genvar i = 0; i < EXT_B; i++) begin : g_extend_b
    localparam int INDEX = i + B_LOW;
    localparam int CLAMPED = (INDEX > 32) ? 32 : (INDEX < -32) ? -32 : INDEX;
    assign extended_b[8*i +: 8] = ref_line[8*(CLAMPED+32) +: 8];
  end

  assign offset_a = 7'(s1_cut_a + 9'(31 + W));
  assign offset_b = 7'(s1_cut_b - 9'(B_LOW));

  // logarithmic cut, widest shift first, so that each level keeps only the entries still reachable
  localparam int BITS_A = $clog2(EXT_A - W + 1);
  localparam int BITS_B = $clog2(EXT_B - W + 1);

  logic [7:0] level_a [BITS_A+1][EXT_A];
  logic [7:0] level_b [BITS_B+1][EXT_B];

  always_comb begin
    for (int i = 0; i < EXT_A; i++)
      level_a[BITS_A][i] = extended_a[8*i +: 8];
    for (int b = BITS_A - 1; b >= 0; b--) begin
      for (int i = 0; i < EXT_A; i++) begin
        if (i + (1 << b) < EXT_A)
          level_a[b][i] = offset_a[b] ? level_a[b+1][i+(1<<b)] : level_a[b+1][i];
        else
          level_a[b][i] = level_a[b+1][i];
      end
    end
    for (int i = 0; i < EXT_B; i++)
      level_b[BITS_B][i] = extended_b[8*i +: 8];
    for (int b = BITS_B - 1; b >= 0; b--) begin
      for (int i = 0; i < EXT_B; i++) begin
        if (i + (1 << b) < EXT_B)
          level_b[b][i] = offset_b[b] ? level_b[b+1][i+(1<<b)] : level_b[b+1][i];
        else
          level_b[b][i] = level_b[b+1][i];
      end
    end
  end

  for (genvar j = 0; j < W; j++) begin : g_window
    assign window_a[j] = s1_column ? level_a[0][W-1-j] : level_a[0][j];
    assign window_b[j] = s1_reverse_b ? level_b[0][W-1-j] : level_b[0][j];
  end

  logic [7:0] tap [N][4];

  for (genvar c = 0; c < N; c++) begin : g_tap
    for (genvar e = 0; e < 4; e++) begin : g_e
      logic [7:0] from_a;
      logic [7:0] from_b;
      assign from_a = s1_forward ? window_a[c+e] : window_a[3+c-e];
      assign from_b = window_b[s1_delta[c] + e];
      assign tap[c][e] = s1_use_b[c] ? from_b : from_a;
    end
  end

  // bilinear terms that need only the references. The near reference is
  // read straight from the line to keep it off the window path.
  logic [7:0] far_above;
  logic [7:0] far_left;
  logic [7:0] far_along;
  logic [7:0] far_across;
  logic [7:0] near;
  logic signed [19:0] near_part;
  logic signed [19:0] fixed_part;

  assign far_above = (s1_shape == 2'd2) ? ref_line[8*36 +: 8] : ref_line[8*48 +: 8];
  assign far_left = (s1_shape == 2'd1) ? ref_line[8*28 +: 8] : ref_line[8*16 +: 8];
  assign far_along = s1_column ? far_left : far_above;
  assign far_across = s1_column ? far_above : far_left;
  assign near = s1_column ? ref_line[8*(33+s1_line) +: 8] : ref_line[8*(31-s1_line) +: 8];
  assign near_part = $signed({8'd0, 12'(near * s1_near_weight)} << s1_log2_across);
  assign fixed_part = $signed({4'd0, ({8'd0, far_across} * ({1'b0, s1_line} + 5'd1)
                                      + (16'd1 << s1_log2_across))} << s1_log2_along)
                    + $signed({12'd0, far_along} << s1_log2_across);

  // filter multiplier of each sample, zero where the filter product is not used
  logic [4:0] next_multiplier [N];

  for (genvar c = 0; c < N; c++) begin : g_multiplier
    always_comb begin
      if (s1_copy || s1_plane || s1_dc)
        next_multiplier[c] = '0;
      else if (s1_bilinear)
        next_multiplier[c] = {1'b0, s1_bilinear_weight};
      else
        next_multiplier[c] = s1_fraction[c];
    end
  end

  logic [7:0] s2_tap [N][4];
  logic [4:0] s2_multiplier [N];
  logic [2:0] s2_operand_pick;
  logic s2_base_copy;
  logic s2_base_sum;
  logic s2_dc;
  logic s2_plane;
  logic s2_bilinear;
  logic s2_column;
  logic [3:0] s2_line;
  logic [5:0] s2_line_triple;
  logic [3:0] s2_start;
  logic [2:0] s2_log2_along;
  logic [2:0] s2_log2_across;
  logic signed [4:0] s2_along_offset;
  logic signed [4:0] s2_across_offset;
  logic signed [19:0] s2_far_along;
  logic signed [19:0] s2_near;
  logic signed [19:0] s2_bilinear_fixed;

  always_ff @(posedge clk) begin
    if (en) begin
      for (int c = 0; c < N; c++) begin
        for (int e = 0; e < 4; e++) s2_tap[c][e] <= tap[c][e];
        s2_multiplier[c] <= next_multiplier[c];
      end
      s2_operand_pick <= {s1_bilinear && (s1_log2_along == 3'd4), s1_bilinear && (s1_log2_along != 3'd4),
                          !s1_bilinear};
      s2_base_copy <= s1_copy;
      s2_base_sum <= !(s1_copy || s1_bilinear || s1_plane || s1_dc);
      s2_dc <= s1_dc;
      s2_plane <= s1_plane;
      s2_bilinear <= s1_bilinear;
      s2_column <= s1_column;
      s2_line <= s1_line;
      s2_line_triple <= s1_line_triple;
      s2_start <= s1_start;
      s2_log2_along <= s1_log2_along;
      s2_log2_across <= s1_log2_across;
      s2_along_offset <= s1_along_offset;
      s2_across_offset <= s1_across_offset;
      s2_far_along <= $signed({12'd0, far_along} << s1_log2_across);
      s2_near <= $signed({12'd0, near} << s1_log2_across);
      s2_bilinear_fixed <= near_part + fixed_part;
    end
  end

  // stage 3: filter products and the ramp of the line

  // four-tap filter (32-f)a + (64-f)b + (32+f)c + fd as 32(a+2b+c) + f(c+d-a-b)
  logic signed [12:0] operand [N];
  logic [9:0] base [N];

  for (genvar c = 0; c < N; c++) begin : g_filter
    logic signed [9:0] slope;
    logic [9:0] sum;

    assign slope = $signed({2'd0, s2_tap[c][2]} + {2'd0, s2_tap[c][3]})
                 - $signed({2'd0, s2_tap[c][0]} + {2'd0, s2_tap[c][1]});
    assign sum = {2'd0, s2_tap[c][0]} + {1'b0, s2_tap[c][1], 1'b0} + {2'd0, s2_tap[c][2]};

    // bilinear modes multiply the near reference, shifted by log2 along
    assign operand[c] = ({13{s2_operand_pick[0]}} & 13'(slope))
                      | ({13{s2_operand_pick[1]}} & {3'd0, s2_tap[c][0], 2'd0})
                      | ({13{s2_operand_pick[2]}} & {1'b0, s2_tap[c][0], 4'd0});
    assign base[c] = ({10{s2_base_sum}} & sum) | ({10{s2_base_copy}} & {s2_tap[c][0], 2'd0});
  end

  // bilinear value is first_value + step * c + (weight * reference << log2 along)
  logic signed [19:0] along_part;
  logic signed [19:0] start_part;
  logic signed [19:0] bilinear_first;
  logic signed [19:0] bilinear_step;
  logic signed [19:0] bilinear_step3;

  // three times the step is one sum of its own terms, with the line
  // tripled two stages ahead
  assign along_part = s2_far_along + $signed({1'b0, s2_line}) * $signed(bilinear_t);
  assign bilinear_step = along_part - s2_near;
  assign bilinear_step3 = (s2_far_along <<< 1) + s2_far_along + $signed({1'b0, s2_line_triple}) * $signed(bilinear_t)
                        - (s2_near <<< 1) - s2_near;
  assign start_part = (s2_start[2] ? along_part <<< 2 : 20'sd0) + (s2_start[3] ? along_part <<< 3 : 20'sd0);
  assign bilinear_first = s2_bilinear_fixed + start_part;

  // plane parameters arrive in this stage
  logic signed [12:0] plane_along;
  logic signed [12:0] plane_across;
  logic signed [19:0] plane_first;

  assign plane_along = s2_column ? plane_c : plane_b;
  assign plane_across = s2_column ? plane_b : plane_c;
  assign plane_first = $signed({7'd0, plane_a}) + 20'sd16
                     + plane_along * s2_along_offset
                     + plane_across * s2_across_offset;

  // final shift of 5, 7 or 9, as a one-hot pick
  logic [3:0] shift;
  logic [2:0] next_shift_pick;

  assign shift = s2_plane ? 4'd5 : s2_bilinear ? 4'(s2_log2_along + s2_log2_across + 3'd1) : 4'd7;
  assign next_shift_pick = {shift == 4'd9, shift == 4'd7, shift == 4'd5};

  logic signed [18:0] s3_product [N];
  logic [9:0] s3_base [N];
  logic signed [19:0] s3_first;
  logic signed [19:0] s3_step;
  logic signed [19:0] s3_step3;
  logic s3_dc;
  logic s3_ramp;
  logic [2:0] s3_shift_pick;

  always_ff @(posedge clk) begin
    if (en) begin
      for (int c = 0; c < N; c++) begin
        s3_product[c] <= operand[c] * $signed({1'b0, s2_multiplier[c]});
        s3_base[c] <= base[c];
      end
      s3_first <= s2_bilinear ? bilinear_first : s2_plane ? plane_first : 20'sd64;
      s3_step <= s2_bilinear ? bilinear_step : 20'(plane_along);
      s3_step3 <= s2_bilinear ? bilinear_step3 : 20'(plane_along) + 20'(plane_along <<< 1);
      s3_dc <= s2_dc;
      s3_ramp <= s2_plane || s2_bilinear;
      s3_shift_pick <= next_shift_pick;
    end
  end

  // stage 4: sample values, with dc arriving here

  logic signed [19:0] first_value;

  assign first_value = s3_dc ? $signed({5'd0, dc, 7'd0}) : s3_first;

  logic [7:0] sample [N];

  for (genvar c = 0; c < N; c++) begin : g_value
    localparam int LOW = c % 4;
    localparam int HIGH = c / 4;

    logic signed [19:0] low_term;
    logic signed [19:0] high_term;
    logic signed [19:0] value;
    logic [7:0] clipped [3];

    // c * step from step and 3 * step, four samples at a time
    always_comb begin
      case (LOW)
        0: low_term = '0;
        1: low_term = s3_step;
        2: low_term = s3_step <<< 1;
        default: low_term = s3_step3;
      endcase
      case (HIGH)
        0: high_term = '0;
        1: high_term = s3_step <<< 2;
        2: high_term = s3_step <<< 3;
        default: high_term = s3_step3 <<< 2;
      endcase
      if (!s3_ramp) begin
        low_term = $signed({5'd0, s3_base[c], 5'd0});
        high_term = '0;
      end
    end

    assign value = 20'(s3_product[c]) + first_value + low_term + high_term;

    // every shift is clipped, and the pick comes last
    for (genvar k = 0; k < 3; k++) begin : g_clip
      localparam int SHIFT = 5 + 2 * k;
      assign clipped[k] = value[19] ? 8'd0 : (|value[18:SHIFT+8]) ? 8'd255 : value[SHIFT+7:SHIFT];
    end
    assign sample[c] = ({8{s3_shift_pick[0]}} & clipped[0])
                     | ({8{s3_shift_pick[1]}} & clipped[1])
                     | ({8{s3_shift_pick[2]}} & clipped[2]);
  end

  always_ff @(posedge clk) begin
    if (en) begin
      for (int c = 0; c < N; c++)
        pred[8*c +: 8] <= sample[c];
    end
  end

endmodule
