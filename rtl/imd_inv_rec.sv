module imd_inv_rec (
  input  logic               clk,
  input  logic               rst,

  // stage start
  input  logic               rdo_start,
  input  logic [5:0]         rdo_qp,
  input  logic [13:0]        rdo_lambda,
  input  logic [107:0]       rdo_modes,

  // tokens
  input  logic               lead_valid,
  input  logic [1:0]         lead_kind,
  input  logic [1:0]         lead_shape,
  input  logic [3:0]         lead_index,
  input  logic               pred_row_valid,
  input  logic [1:0]         tok_kind,
  input  logic [1:0]         tok_shape,
  input  logic [1:0]         tok_strip,
  input  logic               tok_cand,
  input  logic [3:0]         tok_index,
  input  logic [127:0]       pred_row,

  // transpose store, shared with the forward path
  input  logic               store_row_we,
  input  logic [3:0]         store_row_index,
  input  logic signed [15:0] store_row_data [16],
  input  logic [3:0]         store_col_index,
  output logic signed [15:0] store_col_data [16],

  // levels and originals from the forward path
  input  logic               slot_valid,
  input  logic [1:0]         slot_kind,
  input  logic [1:0]         slot_shape,
  input  logic               slot_cand,
  input  logic [3:0]         slot_col,
  input  logic               slot_last,
  input  logic [1:0]         slot_sec,
  input  logic [1:0]         slot_group,
  input  logic [15:0]        slot_mask,
  input  logic signed [15:0] slot_level [16],
  input  logic [13:0]        cand_bits [2],
  input  logic [127:0]       ssd_orig,

  // winning edge of a strip for the next one
  output logic               strip_done,
  output logic [127:0]       strip_edge,

  // write streams and results
  output logic               rdo_lvl_we,
  output logic [1:0]         rdo_lvl_part,
  output logic               rdo_lvl_cand,
  output logic [5:0]         rdo_lvl_word,
  output logic [63:0]        rdo_lvl_data,
  output logic               rdo_rec_we,
  output logic [1:0]         rdo_rec_part,
  output logic               rdo_rec_cand,
  output logic [4:0]         rdo_rec_word,
  output logic [63:0]        rdo_rec_data,
  output logic               rdo_done,
  output logic [95:0]        rdo_cost,
  output logic [53:0]        rdo_win_modes,
  output logic               rdo_win_sq
);

  localparam logic [1:0] KIND_INV = 2'd2;
  localparam logic [1:0] KIND_REC = 2'd3;

  localparam logic [1:0] SLOT_PART = 2'd0;
  localparam logic [1:0] SLOT_CORNER = 2'd1;
  localparam logic [1:0] SLOT_COLUMN = 2'd2;
  localparam logic [1:0] SLOT_SQ_CORNER = 2'd3;

  // dequantizer scale of each QP
  function automatic logic [15:0] dequant_scale_of(input logic [5:0] qp);
    case (qp)
      6'd0: dequant_scale_of = 16'd32768;
      6'd1: dequant_scale_of = 16'd36061;
      6'd2: dequant_scale_of = 16'd38968;
      6'd3: dequant_scale_of = 16'd42495;
      6'd4: dequant_scale_of = 16'd46341;
      6'd5: dequant_scale_of = 16'd50535;
      6'd6: dequant_scale_of = 16'd55437;
      6'd7: dequant_scale_of = 16'd60424;
      6'd8: dequant_scale_of = 16'd32932;
      6'd9: dequant_scale_of = 16'd35734;
      6'd10: dequant_scale_of = 16'd38968;
      6'd11: dequant_scale_of = 16'd42495;
      6'd12: dequant_scale_of = 16'd46177;
      6'd13: dequant_scale_of = 16'd50535;
      6'd14: dequant_scale_of = 16'd55109;
      6'd15: dequant_scale_of = 16'd59933;
      6'd16: dequant_scale_of = 16'd65535;
      6'd17: dequant_scale_of = 16'd35734;
      6'd18: dequant_scale_of = 16'd38968;
      6'd19: dequant_scale_of = 16'd42577;
      6'd20: dequant_scale_of = 16'd46341;
      6'd21: dequant_scale_of = 16'd50617;
      6'd22: dequant_scale_of = 16'd55027;
      6'd23: dequant_scale_of = 16'd60097;
      6'd24: dequant_scale_of = 16'd32809;
      6'd25: dequant_scale_of = 16'd35734;
      6'd26: dequant_scale_of = 16'd38968;
      6'd27: dequant_scale_of = 16'd42454;
      6'd28: dequant_scale_of = 16'd46382;
      6'd29: dequant_scale_of = 16'd50576;
      6'd30: dequant_scale_of = 16'd55109;
      6'd31: dequant_scale_of = 16'd60056;
      6'd32: dequant_scale_of = 16'd65535;
      6'd33: dequant_scale_of = 16'd35734;
      6'd34: dequant_scale_of = 16'd38968;
      6'd35: dequant_scale_of = 16'd42495;
      6'd36: dequant_scale_of = 16'd46320;
      6'd37: dequant_scale_of = 16'd50515;
      6'd38: dequant_scale_of = 16'd55109;
      6'd39: dequant_scale_of = 16'd60076;
      6'd40: dequant_scale_of = 16'd65535;
      6'd41: dequant_scale_of = 16'd35744;
      6'd42: dequant_scale_of = 16'd38968;
      6'd43: dequant_scale_of = 16'd42495;
      6'd44: dequant_scale_of = 16'd46341;
      6'd45: dequant_scale_of = 16'd50535;
      6'd46: dequant_scale_of = 16'd55099;
      6'd47: dequant_scale_of = 16'd60087;
      6'd48: dequant_scale_of = 16'd65535;
      6'd49: dequant_scale_of = 16'd35734;
      6'd50: dequant_scale_of = 16'd38973;
      6'd51: dequant_scale_of = 16'd42500;
      6'd52: dequant_scale_of = 16'd46341;
      6'd53: dequant_scale_of = 16'd50535;
      6'd54: dequant_scale_of = 16'd55109;
      6'd55: dequant_scale_of = 16'd60097;
      6'd56: dequant_scale_of = 16'd32771;
      6'd57: dequant_scale_of = 16'd35734;
      6'd58: dequant_scale_of = 16'd38965;
      6'd59: dequant_scale_of = 16'd42497;
      6'd60: dequant_scale_of = 16'd46341;
      6'd61: dequant_scale_of = 16'd50535;
      6'd62: dequant_scale_of = 16'd55109;
      6'd63: dequant_scale_of = 16'd60099;
    endcase
  endfunction

  // dequantizer shift of the square; a strip's is one less
  function automatic logic [3:0] dequant_shift_of(input logic [5:0] qp);
    if (qp <= 6'd7) dequant_shift_of = 4'd12;
    else if (qp <= 6'd16) dequant_shift_of = 4'd11;
    else if (qp <= 6'd23) dequant_shift_of = 4'd10;
    else if (qp <= 6'd32) dequant_shift_of = 4'd9;
    else if (qp <= 6'd40) dequant_shift_of = 4'd8;
    else if (qp <= 6'd48) dequant_shift_of = 4'd7;
    else if (qp <= 6'd55) dequant_shift_of = 4'd6;
    else dequant_shift_of = 4'd5;
  endfunction

  // slot group (3 the corner) and lane quad that carry word w of a strip
  function automatic logic [3:0] source_of(input logic vertical, input logic [3:0] word);
    case ({vertical, word})
      5'd0: source_of = {2'd3, 2'd0};
      5'd1: source_of = {2'd0, 2'd0};
      5'd2: source_of = {2'd0, 2'd1};
      5'd3: source_of = {2'd0, 2'd2};
      5'd4: source_of = {2'd3, 2'd1};
      5'd5: source_of = {2'd0, 2'd3};
      5'd6: source_of = {2'd1, 2'd0};
      5'd7: source_of = {2'd1, 2'd1};
      5'd8: source_of = {2'd3, 2'd2};
      5'd9: source_of = {2'd1, 2'd2};
      5'd10: source_of = {2'd1, 2'd3};
      5'd11: source_of = {2'd2, 2'd0};
      5'd12: source_of = {2'd3, 2'd3};
      5'd13: source_of = {2'd2, 2'd1};
      5'd14: source_of = {2'd2, 2'd2};
      5'd15: source_of = {2'd2, 2'd3};
      5'd16: source_of = {2'd3, 2'd0};
      5'd17: source_of = {2'd3, 2'd1};
      5'd18: source_of = {2'd3, 2'd2};
      5'd19: source_of = {2'd3, 2'd3};
      5'd20: source_of = {2'd0, 2'd0};
      5'd21: source_of = {2'd0, 2'd1};
      5'd22: source_of = {2'd0, 2'd2};
      5'd23: source_of = {2'd0, 2'd3};
      5'd24: source_of = {2'd1, 2'd0};
      5'd25: source_of = {2'd1, 2'd1};
      5'd26: source_of = {2'd1, 2'd2};
      5'd27: source_of = {2'd1, 2'd3};
      5'd28: source_of = {2'd2, 2'd0};
      5'd29: source_of = {2'd2, 2'd1};
      5'd30: source_of = {2'd2, 2'd2};
      5'd31: source_of = {2'd2, 2'd3};
    endcase
  endfunction

  function automatic logic [1:0] source_group(input logic vertical, input logic [3:0] word);
    logic [3:0] source;
    source = source_of(vertical, word);
    source_group = source[3:2];
  endfunction

  function automatic logic [1:0] source_quad(input logic vertical, input logic [3:0] word);
    logic [3:0] source;
    source = source_of(vertical, word);
    source_quad = source[1:0];
  endfunction

  // words of a strip in write order: two groups, the corner, the last group
  function automatic logic [3:0] write_word(input logic vertical, input logic [3:0] count);
    case ({vertical, count})
      5'd0: write_word = 4'd1;
      5'd1: write_word = 4'd2;
      5'd2: write_word = 4'd3;
      5'd3: write_word = 4'd5;
      5'd4: write_word = 4'd6;
      5'd5: write_word = 4'd7;
      5'd6: write_word = 4'd9;
      5'd7: write_word = 4'd10;
      5'd8: write_word = 4'd0;
      5'd9: write_word = 4'd4;
      5'd10: write_word = 4'd8;
      5'd11: write_word = 4'd12;
      5'd12: write_word = 4'd11;
      5'd13: write_word = 4'd13;
      5'd14: write_word = 4'd14;
      5'd15: write_word = 4'd15;
      5'd16: write_word = 4'd4;
      5'd17: write_word = 4'd5;
      5'd18: write_word = 4'd6;
      5'd19: write_word = 4'd7;
      5'd20: write_word = 4'd8;
      5'd21: write_word = 4'd9;
      5'd22: write_word = 4'd10;
      5'd23: write_word = 4'd11;
      5'd24: write_word = 4'd0;
      5'd25: write_word = 4'd1;
      5'd26: write_word = 4'd2;
      5'd27: write_word = 4'd3;
      5'd28: write_word = 4'd12;
      5'd29: write_word = 4'd13;
      5'd30: write_word = 4'd14;
      5'd31: write_word = 4'd15;
    endcase
  endfunction

  // scales of the CU
  logic [15:0] dequant_scale;
  logic [3:0]  dequant_shift;
  logic [9:0]  lambda_mant;
  logic [3:0]  lambda_exp;

  always_ff @(posedge clk) begin
    if (rdo_start) begin
      dequant_scale <= dequant_scale_of(rdo_qp);
      dequant_shift <= dequant_shift_of(rdo_qp);
      lambda_mant <= rdo_lambda[9:0];
      lambda_exp <= rdo_lambda[13:10];
    end
  end

  // the scale of the square shifted left by 12 minus the shift, set the
  // cycle after the start; a strip's scale is twice this
  logic        scale_load;
  logic [23:0] scale_square;

  always_ff @(posedge clk) begin
    if (rst) scale_load <= 1'b0;
    else scale_load <= rdo_start;
  end

  always_ff @(posedge clk) begin
    if (scale_load) begin
      scale_square <= 24'(dequant_scale) << (4'd12 - dequant_shift);
    end
  end

  // level buffer: two halves of 16 words, one a strip candidate, or the
  // odd and even column groups of the square
  // levels never pass 4096 in magnitude, so 14 bits are kept
  logic signed [13:0] level_buf [2][16][4];
  logic               slot_vertical;

  assign slot_vertical = (slot_shape == 2'd2);

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      for (int h = 0; h < 2; h++) begin
        for (int w = 0; w < 16; w++) begin
          for (int p = 0; p < 4; p++) begin
            if (slot_kind == SLOT_COLUMN) begin
              if (slot_col[2] == h[0] && slot_col[1:0] == 2'(p) && slot_mask[w]) level_buf[h][w][p] <= 14'(slot_level[w]);
            end else if (slot_kind == SLOT_SQ_CORNER) begin
              if (h == 0 && w < 4) level_buf[h][w][p] <= 14'(slot_level[4 * w + p]);
            end else if (slot_cand == h[0] && slot_group == source_group(slot_vertical, 4'(w))) begin
              level_buf[h][w][p] <= 14'(slot_level[{source_quad(slot_vertical, 4'(w)), 2'(p)}]);
            end
          end
        end
      end
    end
  end

  // dequantization
  logic signed [15:0] dequant_out [16];
  logic               dq_valid;
  logic [1:0]         dq_kind;
  logic               dq_vertical;
  logic               dq_cand;
  logic [3:0]         dq_col;
  logic               dq_last;
  logic [1:0]         dq_sec;
  logic [1:0]         dq_group;
  logic [15:0]        dq_mask;

  imd_rdo_dequant u_dequant (
    .clk(clk),
    .en(slot_valid),
    .twice(slot_shape != 2'd0),
    .scale(scale_square),
    .level(slot_level),
    .coef(dequant_out)
  );

  always_ff @(posedge clk) begin
    if (rst) dq_valid <= 1'b0;
    else dq_valid <= slot_valid;
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      dq_kind <= slot_kind;
      dq_vertical <= slot_vertical;
      dq_cand <= slot_cand;
      dq_col <= slot_col;
      dq_last <= slot_last;
      dq_sec <= slot_sec;
      dq_group <= slot_group;
      dq_mask <= slot_mask;
    end
  end

  // dequantized strip coefficients outside the corner, per candidate
  logic signed [15:0] coef_buf [2][16][4];

  always_ff @(posedge clk) begin
    if (dq_valid && dq_kind == SLOT_PART) begin
      for (int w = 0; w < 16; w++) begin
        for (int p = 0; p < 4; p++) begin
          if (dq_group == source_group(dq_vertical, 4'(w)) && !dq_cand) coef_buf[0][w][p] <= dequant_out[{source_quad(dq_vertical, 4'(w)), 2'(p)}];
          if (dq_group == source_group(dq_vertical, 4'(w)) && dq_cand) coef_buf[1][w][p] <= dequant_out[{source_quad(dq_vertical, 4'(w)), 2'(p)}];
        end
      end
    end
  end

  // inverse secondary transform of the corner: the dequantized corner is
  // registered, then rows, then columns, a cycle each. The corner is
  // therefore ready a cycle after the strip's last group, and enters the
  // 16-point stage through its head inputs. One unit serves both passes,
  // since corners come at least four cycles apart. Its input register
  // takes the transposed corner and then the transposed row pass, so that
  // the unit sees no select.
  logic signed [15:0] corner_inv [2][16];
  logic signed [15:0] sec_line [16];
  logic               sec_apply;
  logic signed [15:0] sec_out [16];
  logic               corner_valid;
  logic               corner_square;
  logic               corner_cand;
  logic               corner_sec;
  logic               inv_row_valid;
  logic               inv_row_square;
  logic               inv_row_cand;
  logic               corner_slot;

  assign corner_slot = dq_valid && (dq_kind == SLOT_CORNER || dq_kind == SLOT_SQ_CORNER);

  always_ff @(posedge clk) begin
    if (rst) begin
      corner_valid <= 1'b0;
      inv_row_valid <= 1'b0;
    end else begin
      corner_valid <= corner_slot;
      inv_row_valid <= corner_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (corner_slot) begin
      corner_square <= (dq_kind == SLOT_SQ_CORNER);
      corner_cand <= dq_cand;
      corner_sec <= dq_sec[0];
    end
    if (corner_valid) begin
      inv_row_square <= corner_square;
      inv_row_cand <= corner_cand;
    end
    if (corner_slot) sec_apply <= dq_sec[1];
    else if (corner_valid) sec_apply <= corner_sec;
    for (int n = 0; n < 16; n++) begin
      if (corner_slot) sec_line[n] <= dequant_out[4 * (n % 4) + n / 4];
      else if (corner_valid) sec_line[n] <= sec_out[4 * (n % 4) + n / 4];
      if (inv_row_valid && !inv_row_square && !inv_row_cand) corner_inv[0][n] <= sec_out[n];
      if (inv_row_valid && !inv_row_square && inv_row_cand) corner_inv[1][n] <= sec_out[n];
    end
  end

  imd_rdo_sec #(
    .INVERSE(1'b1)
  ) u_sec (
    .apply(sec_apply),
    .x(sec_line),
    .y(sec_out)
  );

  // a strip candidate is complete once its last group is dequantized
  logic block_valid;
  logic block_vertical;
  logic block_cand;

  always_ff @(posedge clk) begin
    if (rst) block_valid <= 1'b0;
    else block_valid <= dq_valid && dq_kind == SLOT_PART && dq_last;
  end

  always_ff @(posedge clk) begin
    if (dq_valid && dq_kind == SLOT_PART && dq_last) begin
      block_vertical <= dq_vertical;
      block_cand <= dq_cand;
    end
  end

  // token fields that the wide selects need, rebuilt from the lead token
  // and registered a cycle before the row, so that the selects start at
  // local flops rather than at the predictor's token register. Stage s
  // holds what the predictor's token pipe holds in its stage s.
  logic [3:1] ahead_valid;
  logic [1:0] ahead_kind [1:3];
  logic       ahead_vertical [1:3];
  logic [3:0] ahead_index [1:3];

  always_ff @(posedge clk) begin
    if (rst) ahead_valid <= '0;
    else ahead_valid <= {ahead_valid[2:1], lead_valid};
  end

  logic       tok_inv;

  always_ff @(posedge clk) begin
    if (rst) tok_inv <= 1'b0;
    else tok_inv <= ahead_valid[3] && ahead_kind[3] == KIND_INV;
  end

  always_ff @(posedge clk) begin
    if (lead_valid || ahead_valid[2:1] != 2'b00) begin
      ahead_kind[1] <= lead_kind;
      ahead_vertical[1] <= (lead_shape == 2'd2);
      ahead_index[1] <= lead_index;
      for (int s = 2; s < 4; s++) begin
        ahead_kind[s] <= ahead_kind[s - 1];
        ahead_vertical[s] <= ahead_vertical[s - 1];
        ahead_index[s] <= ahead_index[s - 1];
      end
    end
  end

  // transpose store of the square
  logic               inv_out_store;
  logic [3:0]         inv_out_index;
  logic signed [15:0] inv_out [16];
  logic               col_we;
  logic [3:0]         col_index;
  logic [15:0]        col_mask;
  logic signed [15:0] col_data [16];
  logic signed [15:0] store_row [16];
  logic signed [15:0] store_col [16];
  logic               inv_token;

  assign inv_token = tok_inv;

  // a dequantized column of the square is stored a cycle after the
  // dequantizer, to keep its wide fan-out off the dequantizer's path; its
  // inverse reads it six slots later
  logic               col_pend;
  logic [3:0]         col_pend_index;
  logic [15:0]        col_pend_mask;
  logic signed [15:0] col_pend_data [16];

  always_ff @(posedge clk) begin
    if (rst) col_pend <= 1'b0;
    else col_pend <= dq_valid && dq_kind == SLOT_COLUMN;
  end

  always_ff @(posedge clk) begin
    if (dq_valid && dq_kind == SLOT_COLUMN) begin
      col_pend_index <= dq_col;
      col_pend_mask <= dq_mask;
    end
    for (int n = 0; n < 16; n++) begin
      if (dq_valid && dq_kind == SLOT_COLUMN) col_pend_data[n] <= dequant_out[n];
    end
  end

  always_comb begin
    col_we = 1'b0;
    col_index = col_pend_index;
    col_mask = col_pend_mask;
    for (int n = 0; n < 16; n++) col_data[n] = inv_out_store ? inv_out[n] : col_pend_data[n];
    if (inv_out_store) begin
      col_we = 1'b1;
      col_index = inv_out_index;
      col_mask = 16'hffff;
    end else if (col_pend) begin
      col_we = 1'b1;
    end
  end

  imd_rdo_store u_store (
    .clk(clk),
    .row_we(store_row_we),
    .row_index(store_row_index),
    .row_data(store_row_data),
    .col_we(col_we),
    .col_index(col_index),
    .col_mask(col_mask),
    .col_data(col_data),
    .corner_we(inv_row_valid && inv_row_square),
    .corner_data(sec_out),
    .rd_row_index(lead_index),
    .rd_row(store_row),
    .rd_col_index(inv_token ? tok_index : store_col_index),
    .rd_col(store_col)
  );

  assign store_col_data = store_col;

  // 4-point stage of a horizontal strip, one row a cycle, bottom first, a
  // cycle before the 16-point stage takes it, from the candidate's
  // coefficients, which hold still until the next strip. The row and the
  // candidate are registered a cycle ahead from the dequantizer's
  // descriptor, so that the wide input select sees local flops. The corner
  // columns of a row follow a cycle later, into the head inputs.
  logic               i4_hor;
  logic               i4_ver;
  logic               i4_row_load;
  logic               i4_cand;
  logic [1:0]         i4_line;
  logic signed [15:0] i4_in [4][12];
  logic signed [15:0] i4_out [12];
  logic               i4_corner_load;
  logic               i4_corner_cand;
  logic [1:0]         i4_corner_line;
  logic signed [15:0] i4_corner_in [4][4];
  logic signed [15:0] i4_corner_out [4];
  logic signed [15:0] gather [3][16];
  logic [2:0]         hor_count;
  logic               hor_cand;
  logic               out_valid;
  logic [1:0]         out_src;
  logic [3:0]         out_index;
  logic               block_next;
  logic               hor_next;
  logic [2:0]         hor_count_next;
  logic               hor_cand_next;

  assign i4_hor = block_valid && !block_vertical;
  assign i4_ver = out_valid && out_src == 2'd1 && out_index == 4'd3;
  assign block_next = dq_valid && dq_kind == SLOT_PART && dq_last;
  assign hor_next = block_next && !dq_vertical;

  always_comb begin
    hor_count_next = hor_count;
    if (i4_hor) hor_count_next = 3'd0;
    else if (hor_count != 3'd4) hor_count_next = hor_count + 3'd1;
    hor_cand_next = i4_hor ? block_cand : hor_cand;
  end

  always_ff @(posedge clk) begin
    if (rst) i4_row_load <= 1'b0;
    else i4_row_load <= hor_next || hor_count_next < 3'd3;
  end

  always_ff @(posedge clk) begin
    i4_cand <= hor_next ? dq_cand : hor_cand_next;
    i4_line <= hor_next ? 2'd3 : 2'd2 - hor_count_next[1:0];
  end

  // each candidate select is a mux of its own, apart from the reads of the
  // vertical feeds below; synthesis otherwise shares one read between the
  // two and puts the feeds' late select in front of the 4-point stage
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      for (int j = 0; j < 12; j++) i4_in[u][j] = i4_cand ? coef_buf[1][4 * u + j / 4 + 1][j % 4] : coef_buf[0][4 * u + j / 4 + 1][j % 4];
      for (int j = 0; j < 4; j++) i4_corner_in[u][j] = i4_corner_cand ? corner_inv[1][4 * u + j] : corner_inv[0][4 * u + j];
    end
  end

  imd_rdo_inv4 #(
    .N(12)
  ) u_inv4 (
    .second(1'b0),
    .row(i4_line),
    .x(i4_in),
    .y(i4_out)
  );

  imd_rdo_inv4 #(
    .N(4)
  ) u_inv4_corner (
    .second(1'b0),
    .row(i4_corner_line),
    .x(i4_corner_in),
    .y(i4_corner_out)
  );

  always_ff @(posedge clk) begin
    if (rst) i4_corner_load <= 1'b0;
    else i4_corner_load <= i4_row_load;
  end

  always_ff @(posedge clk) begin
    i4_corner_cand <= i4_cand;
    i4_corner_line <= i4_line;
  end

  // 4-point stage of a vertical strip: all four columns at once, as soon
  // as the last 16-point output is out (inv_out holds column 3), because
  // the second candidate's outputs replace the gathered ones meanwhile.
  // Reconstruction only selects a column.
  logic signed [23:0] ver_even [2][16];
  logic signed [23:0] ver_odd [2][16];
  logic signed [23:0] ver_sum [4][16];
  logic signed [11:0] ver_high [4][16];
  logic signed [8:0]  ver_line [4][16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      ver_even[0][j] = (24'(gather[0][j]) <<< 5) + (24'(gather[2][j]) <<< 5);
      ver_even[1][j] = (24'(gather[0][j]) <<< 5) - (24'(gather[2][j]) <<< 5);
      ver_odd[0][j] = (24'(gather[1][j]) <<< 5) + (24'(gather[1][j]) <<< 3) + (24'(gather[1][j]) <<< 1)
                      + (24'(inv_out[j]) <<< 4) + 24'(inv_out[j]);
      ver_odd[1][j] = (24'(gather[1][j]) <<< 4) + 24'(gather[1][j])
                      - (24'(inv_out[j]) <<< 5) - (24'(inv_out[j]) <<< 3) - (24'(inv_out[j]) <<< 1);
      ver_sum[0][j] = ver_even[0][j] + ver_odd[0][j] + 24'sd2048;
      ver_sum[1][j] = ver_even[1][j] + ver_odd[1][j] + 24'sd2048;
      ver_sum[2][j] = ver_even[1][j] - ver_odd[1][j] + 24'sd2048;
      ver_sum[3][j] = ver_even[0][j] - ver_odd[0][j] + 24'sd2048;
      for (int r = 0; r < 4; r++) ver_high[r][j] = 12'(ver_sum[r][j] >>> 12);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 16; j++) begin
        if (i4_ver && ver_high[r][j] > 12'sd255) ver_line[r][j] <= 9'sd255;
        else if (i4_ver && ver_high[r][j] < -12'sd256) ver_line[r][j] <= -9'sd256;
        else if (i4_ver) ver_line[r][j] <= 9'(ver_high[r][j]);
      end
    end
  end

  // feeds of the 16-point stage: rows of a horizontal strip from the
  // 4-point stage, bottom first; columns of a vertical strip, whose corner
  // rows follow a cycle later; lines of the square's store
  logic [2:0]         ver_count;
  logic               ver_cand;
  logic               ver_start;
  logic               feed_valid;
  logic [1:0]         feed_src;
  logic [3:0]         feed_index;
  logic [3:0]         ver_col;
  logic [2:0]         ver_count_next;
  logic               ver_cand_next;
  logic               ver_next;
  logic               feed_hor;
  logic               feed_ver;
  logic               ver_feed_cand;
  logic [1:0]         ver_feed_col;
  logic [3:0]         line_index;
  logic               line_second;
  logic               line_rec;
  logic               store_feed;
  logic               rec_lead;
  logic signed [15:0] feed_line [4:15];
  logic signed [15:0] feed_head [4];
  logic               ver_load;
  logic               ver_load_cand;
  logic [1:0]         ver_load_col;
  logic signed [15:0] late_head [4];
  logic               i16_second;

  assign ver_start = block_valid && block_vertical;
  assign rec_lead = lead_valid && lead_kind == KIND_REC && lead_shape == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      hor_count <= 3'd4;
      ver_count <= 3'd4;
      store_feed <= 1'b0;
    end else begin
      hor_count <= hor_count_next;
      ver_count <= ver_count_next;
      store_feed <= inv_token || rec_lead;
    end
  end

  always_ff @(posedge clk) begin
    hor_cand <= hor_cand_next;
    ver_cand <= ver_cand_next;
    if (inv_token) begin
      line_index <= tok_index;
      line_second <= 1'b0;
      line_rec <= 1'b0;
    end else if (rec_lead) begin
      line_index <= lead_index;
      line_second <= 1'b1;
      line_rec <= 1'b1;
    end
  end

  // source select of the 16-point stage, registered a cycle ahead
  assign ver_next = block_next && dq_vertical;

  always_comb begin
    ver_count_next = ver_count;
    if (ver_start) ver_count_next = 3'd1;
    else if (ver_count != 3'd4) ver_count_next = ver_count + 3'd1;
    ver_cand_next = ver_start ? block_cand : ver_cand;
  end

  assign ver_load = hor_count_next == 3'd4 && (ver_next || ver_count_next != 3'd4);
  assign ver_load_cand = ver_next ? dq_cand : ver_cand_next;
  assign ver_load_col = ver_next ? 2'd0 : ver_count_next[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_hor <= 1'b0;
      feed_ver <= 1'b0;
    end else begin
      feed_hor <= hor_count_next != 3'd4;
      feed_ver <= ver_load;
    end
  end

  always_ff @(posedge clk) begin
    ver_feed_cand <= ver_load_cand;
    ver_feed_col <= ver_load_col;
  end

  // the line of the 16-point stage is registered from its source a cycle
  // ahead, so that the stage sees no select. The first column of a
  // vertical strip meets its last group in the dequantizer, which is
  // forwarded.
  always_ff @(posedge clk) begin
    for (int u = 4; u < 16; u++) begin
      if (i4_row_load) begin
        feed_line[u] <= i4_out[u - 4];
      end else if (ver_load) begin
        if (dq_valid && dq_kind == SLOT_PART && dq_cand == ver_load_cand && dq_group == source_group(dq_vertical, 4'(u))) begin
          feed_line[u] <= dequant_out[{source_quad(dq_vertical, 4'(u)), ver_load_col}];
        end else begin
          feed_line[u] <= ver_load_cand ? coef_buf[1][u][ver_load_col] : coef_buf[0][u][ver_load_col];
        end
      end else if (inv_token || rec_lead) begin
        feed_line[u] <= inv_token ? store_col[u] : store_row[u];
      end
    end
    for (int u = 0; u < 4; u++) begin
      if (!i4_row_load && !ver_load && (inv_token || rec_lead)) feed_head[u] <= inv_token ? store_col[u] : store_row[u];
    end
  end

  always_comb begin
    feed_valid = 1'b1;
    feed_src = line_rec ? 2'd3 : 2'd2;
    feed_index = line_index;
    ver_col = ver_start ? 4'd0 : {1'b0, ver_count};
    i16_second = line_second;
    if (feed_hor) begin
      feed_src = 2'd0;
      feed_index = {2'b00, 2'd3 - hor_count[1:0]};
      i16_second = 1'b1;
    end else if (feed_ver) begin
      feed_src = 2'd1;
      feed_index = ver_col;
      i16_second = 1'b0;
    end else if (!store_feed) begin
      feed_valid = 1'b0;
    end
  end

  // inputs 0 to 3, a cycle after the others: the corner columns of a
  // horizontal row, the first four samples of a square line, or the corner
  // rows of a vertical column. The first column of a vertical strip meets
  // its corner's column pass, so that pass is forwarded.
  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      if (i4_corner_load) late_head[u] <= i4_corner_out[u];
      else if (store_feed && !feed_hor && !feed_ver) late_head[u] <= feed_head[u];
      else if (inv_row_valid && !inv_row_square && inv_row_cand == ver_feed_cand) late_head[u] <= sec_out[{2'(u), ver_feed_col}];
      else late_head[u] <= ver_feed_cand ? corner_inv[1][{2'(u), ver_feed_col}] : corner_inv[0][{2'(u), ver_feed_col}];
    end
  end

  // 16-point stage and its output descriptor
  logic [2:0] i16_valid;
  logic [1:0] i16_src [3];
  logic [3:0] i16_index [3];

  imd_rdo_inv16 u_inv16 (
    .clk(clk),
    .en(feed_valid || i16_valid[1:0] != 2'b00),
    .second(i16_second),
    .x(feed_line),
    .head(late_head),
    .y(inv_out)
  );

  always_ff @(posedge clk) begin
    if (rst) i16_valid <= '0;
    else i16_valid <= {i16_valid[1:0], feed_valid};
  end

  always_ff @(posedge clk) begin
    if (feed_valid || i16_valid[1:0] != 2'b00) begin
      i16_src[0] <= feed_src;
      i16_index[0] <= feed_index;
      for (int s = 1; s < 3; s++) begin
        i16_src[s] <= i16_src[s - 1];
        i16_index[s] <= i16_index[s - 1];
      end
    end
  end

  assign out_valid = i16_valid[2];
  assign out_src = i16_src[2];
  assign out_index = i16_index[2];
  assign inv_out_store = out_valid && out_src == 2'd2;
  assign inv_out_index = out_index;

  always_ff @(posedge clk) begin
    for (int v = 0; v < 3; v++) begin
      for (int k = 0; k < 16; k++) begin
        if (out_valid && out_src == 2'd1 && out_index == 4'(v)) gather[v][k] <= inv_out[k];
      end
    end
  end

  // reconstruction of a row, or of a column of a vertical strip
  logic        rec_token;
  logic [7:0]  rec_sample [16];
  logic [7:0]  rec_line [16];
  logic        rec_valid;
  logic [1:0]  rec_shape;
  logic        rec_cand;
  logic [3:0]  rec_index;
  logic [1:0]  rec_strip;
  logic        rec_first;
  logic        rec_last;

  logic        rec_pick_vertical;
  logic [3:0]  rec_pick_row;

  assign rec_token = pred_row_valid && tok_kind == KIND_REC;

  // residual source of the row, a cycle ahead: a column of a vertical
  // strip, or the 16-point stage
  always_ff @(posedge clk) begin
    if (ahead_valid[3]) begin
      rec_pick_vertical <= ahead_vertical[3];
      for (int r = 0; r < 4; r++) rec_pick_row[r] <= (ahead_index[3][1:0] == 2'(r));
    end
  end

  // both sums are clipped before the source is selected. A row of the
  // square or of a horizontal strip comes from the second 16-point pass,
  // which clips to 9 bits, so 9 bits of it are added.
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      logic signed [8:0] ver_residual;
      logic signed [9:0] ver_sum;
      logic signed [9:0] inv_sum;
      logic [7:0]        ver_sample;
      logic [7:0]        inv_sample;
      ver_residual = '0;
      for (int r = 0; r < 4; r++) ver_residual = ver_residual | (rec_pick_row[r] ? ver_line[r][n] : 9'sd0);
      ver_sum = $signed({2'b00, pred_row[8 * n +: 8]}) + 10'(ver_residual);
      inv_sum = $signed({2'b00, pred_row[8 * n +: 8]}) + 10'($signed(inv_out[n][8:0]));
      if (ver_sum[9]) ver_sample = 8'd0;
      else if (ver_sum[8]) ver_sample = 8'd255;
      else ver_sample = ver_sum[7:0];
      if (inv_sum[9]) inv_sample = 8'd0;
      else if (inv_sum[8]) inv_sample = 8'd255;
      else inv_sample = inv_sum[7:0];
      rec_sample[n] = rec_pick_vertical ? ver_sample : inv_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) rec_valid <= 1'b0;
    else rec_valid <= rec_token;
  end

  always_ff @(posedge clk) begin
    if (rec_token) begin
      rec_shape <= tok_shape;
      rec_cand <= tok_cand;
      rec_index <= tok_index;
      rec_strip <= tok_strip;
      rec_first <= (tok_shape == 2'd0) ? (tok_index == 4'd0) : (tok_index == 4'd3);
      rec_last <= (tok_shape == 2'd0) ? (tok_index == 4'd15) : (tok_index == 4'd0);
    end
    for (int n = 0; n < 16; n++) begin
      if (rec_token) rec_line[n] <= rec_sample[n];
    end
  end

  // reconstruction of both strip candidates, in the order of the write
  // words. A line is copied from rec_line a cycle after its token, to keep
  // the token decode off the reconstruction adders; the comparison reads
  // the buffer two cycles later still.
  logic [7:0] rec_buf [2][64];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int n = 0; n < 64; n++) begin
        if (rec_valid && rec_cand == c[0] && rec_shape == 2'd1 && rec_index[1:0] == 2'(n / 16)) rec_buf[c][n] <= rec_line[n % 16];
        if (rec_valid && rec_cand == c[0] && rec_shape == 2'd2 && rec_index[1:0] == 2'(n % 4)) rec_buf[c][n] <= rec_line[n / 4];
      end
    end
  end

  // distortion and cost of each candidate
  logic [18:0] ssd_half [2];
  logic        ssd_valid;
  logic        ssd_cand;
  logic        ssd_first;
  logic        ssd_last;
  logic [1:0]  ssd_shape;
  logic [1:0]  ssd_strip;
  logic [24:0] ssd_acc [2];
  logic [31:0] cost [2];
  logic        term_cand;
  logic        bits_cand;
  logic [14:0] product_part [3];
  logic        product_cand;
  logic [38:0] lambda_product;
  logic [38:0] shifted;
  logic [34:0] lambda_bits [2];
  logic        cand_done;
  logic        done_cand;
  logic [1:0]  done_shape;
  logic [1:0]  done_strip;

  logic [7:0]  distance [16];
  logic [18:0] ssd_sum [2];

  // each square is summed as its partial products, a_i (2^2i + 2^(2i+2)
  // (a >> (i + 1))), so that one carry-save tree serves a half row
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      if (ssd_orig[8 * n +: 8] >= rec_line[n]) distance[n] = ssd_orig[8 * n +: 8] - rec_line[n];
      else distance[n] = rec_line[n] - ssd_orig[8 * n +: 8];
    end
    for (int h = 0; h < 2; h++) begin
      ssd_sum[h] = '0;
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < 8; i++) begin
          ssd_sum[h] = ssd_sum[h] + ({19{distance[8 * h + k][i]}} & ((19'(distance[8 * h + k] >> (i + 1)) << (2 * i + 2)) | (19'd1 << (2 * i))));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      ssd_half[0] <= ssd_sum[0];
      ssd_half[1] <= ssd_sum[1];
      ssd_cand <= rec_cand;
      ssd_first <= rec_first;
      ssd_last <= rec_last;
      ssd_shape <= rec_shape;
      ssd_strip <= rec_strip;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) ssd_valid <= 1'b0;
    else ssd_valid <= rec_valid;
  end

  // lambda x bits, rounded and kept below 2^35. One multiplier serves
  // both candidates in turn, since a candidate's bits are complete many
  // cycles before its last distortion row. The bits are multiplied in
  // slices of five, five and four in the cycle that selects the candidate,
  // because the depth of a product grows with its multiplier's width. The
  // next cycle adds the slices and applies the exponent.
  //
  // the rounding offset 8 of the final shift by 4 is added to the slices
  // ahead of the exponent, as 8 >> exponent, which is exact because the
  // sum shifted by 4 or more has zeros below bit 4. an increment after
  // the shift was mapped as a ripple of 35 bits.
  logic [3:0] lambda_round;

  always_ff @(posedge clk) begin
    if (rst) term_cand <= 1'b0;
    else term_cand <= !term_cand;
  end

  assign lambda_round = 4'd8 >> lambda_exp;
  assign shifted = lambda_product >> 4;

  always_ff @(posedge clk) begin
    product_part[0] <= lambda_mant * cand_bits[term_cand][4:0];
    product_part[1] <= lambda_mant * cand_bits[term_cand][9:5];
    product_part[2] <= lambda_mant * cand_bits[term_cand][13:10];
    bits_cand <= term_cand;
    lambda_product <= ((39'(product_part[2]) << 10) + (39'(product_part[1]) << 5) + 39'(product_part[0]) + 39'(lambda_round)) << lambda_exp;
    product_cand <= bits_cand;
    for (int c = 0; c < 2; c++) begin
      if (product_cand == c[0]) lambda_bits[c] <= (shifted[38:35] != 4'd0) ? '1 : shifted[34:0];
    end
  end

  always_ff @(posedge clk) begin
    if (ssd_valid) begin
      logic [24:0] acc;
      logic [24:0] total;
      logic [35:0] sum;
      acc = ssd_first ? 25'd0 : ssd_acc[ssd_cand];
      total = acc + 25'(ssd_half[0]) + 25'(ssd_half[1]);
      sum = 36'(acc) + 36'(ssd_half[0]) + 36'(ssd_half[1]) + 36'(lambda_bits[ssd_cand]);
      ssd_acc[ssd_cand] <= total;
      cost[ssd_cand] <= (sum[35:32] != 4'd0) ? 32'hffffffff : sum[31:0];
      done_cand <= ssd_cand;
      done_shape <= ssd_shape;
      done_strip <= ssd_strip;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) cand_done <= 1'b0;
    else cand_done <= ssd_valid && ssd_last;
  end

  // comparison of the two candidates; the first wins a tie
  logic        compare;
  logic        win;
  logic        win_q;
  logic [31:0] win_cost;
  logic [31:0] part_cost [3];
  logic [3:0]  pu;

  logic [32:0] part_sum [2];

  assign compare = cand_done && done_cand;
  assign win = cost[1] < cost[0];
  assign win_cost = win ? cost[1] : cost[0];

  // both sums are formed before the comparison settles
  always_comb begin
    for (int c = 0; c < 2; c++) part_sum[c] = 33'(part_cost[done_shape]) + 33'(cost[c]);
  end
  assign strip_done = compare && done_shape != 2'd0;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      logic [7:0] edge_sample [2];
      for (int c = 0; c < 2; c++) begin
        if (done_shape == 2'd2) edge_sample[c] = rec_buf[c][{4'(n), 2'd3}];
        else edge_sample[c] = rec_buf[c][{2'd3, 4'(n)}];
      end
      strip_edge[8 * n +: 8] = edge_sample[win];
    end
    case (done_shape)
      2'd1: pu = 4'd1 + {2'b00, done_strip};
      2'd2: pu = 4'd5 + {2'b00, done_strip};
      default: pu = 4'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rdo_start) begin
      rdo_win_modes <= '0;
    end else if (compare) begin
      for (int p = 0; p < 9; p++) begin
        if (pu == 4'(p)) rdo_win_modes[6 * p +: 6] <= rdo_modes[12 * p + 6 * win +: 6];
      end
    end
    if (compare) begin
      win_q <= win;
      if (done_shape == 2'd0) begin
        part_cost[0] <= win_cost;
        rdo_win_sq <= win;
      end else if (done_strip == 2'd0) begin
        part_cost[done_shape] <= win_cost;
      end else begin
        part_cost[done_shape] <= part_sum[win][32] ? 32'hffffffff : part_sum[win][31:0];
      end
    end
  end

  assign rdo_cost = {part_cost[2], part_cost[1], part_cost[0]};

  // strip writes of the winner: 16 level words, 8 reconstruction words
  logic [4:0] strip_count;
  logic       strip_win;
  logic [1:0] strip_shape;
  logic [1:0] strip_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      strip_count <= 5'd16;
    end else if (strip_done) begin
      strip_count <= 5'd1;
    end else if (strip_count != 5'd16) begin
      strip_count <= strip_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (strip_done) begin
      strip_shape <= done_shape;
      strip_number <= done_strip;
    end
  end

  assign strip_win = strip_done ? win : win_q;

  // square level writes, one column group of 16 words at a time
  logic       group_done;
  logic [1:0] group_pending;
  logic [1:0] group_next;
  logic       group_cand;
  logic [4:0] group_row;

  assign group_done = slot_valid && ((slot_kind == SLOT_COLUMN && slot_col[1:0] == 2'd3 && slot_col[3:2] != 2'd0)
                                     || slot_kind == SLOT_SQ_CORNER);

  always_ff @(posedge clk) begin
    if (rst) begin
      group_pending <= '0;
      group_next <= '0;
      group_row <= 5'd16;
    end else begin
      if ((group_row == 5'd16 || group_row == 5'd15) && group_pending != 2'd0) begin
        group_pending <= group_pending - 2'd1 + {1'b0, group_done};
      end else begin
        group_pending <= group_pending + {1'b0, group_done};
      end
      if (group_row == 5'd16 && group_pending != 2'd0) group_row <= 5'd0;
      else if (group_row == 5'd15 && group_pending != 2'd0) group_row <= 5'd0;
      else if (group_row != 5'd16) group_row <= group_row + 5'd1;
      if (group_row == 5'd15) group_next <= group_next + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (group_done) group_cand <= slot_cand;
  end

  // level stream
  logic [3:0] strip_word;
  logic       strip_write;
  logic       read_half;
  logic [3:0] read_word;

  assign strip_word = strip_done ? write_word(done_shape == 2'd2, 4'd0) : write_word(strip_shape == 2'd2, strip_count[3:0]);
  assign strip_write = strip_done || strip_count != 5'd16;
  assign read_half = strip_write ? strip_win : group_next[0];
  assign read_word = strip_write ? strip_word : group_row[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      rdo_lvl_we <= 1'b0;
    end else begin
      rdo_lvl_we <= strip_done || strip_count != 5'd16 || group_row != 5'd16;
    end
    if (strip_done || strip_count != 5'd16) begin
      rdo_lvl_part <= strip_done ? done_shape : strip_shape;
      rdo_lvl_cand <= 1'b0;
      rdo_lvl_word <= {strip_done ? done_strip : strip_number, strip_word};
    end else if (group_row != 5'd16) begin
      rdo_lvl_part <= 2'd0;
      rdo_lvl_cand <= group_cand;
      rdo_lvl_word <= {group_row[3:0], group_next};
    end
    for (int p = 0; p < 4; p++) begin
      if (strip_write || group_row != 5'd16) rdo_lvl_data[16 * p +: 16] <= read_half ? 16'(level_buf[1][read_word][p]) : 16'(level_buf[0][read_word][p]);
    end
  end

  // reconstruction stream: the square's rows as they complete, a strip's
  // winner after the comparison
  logic       square_half;
  logic [3:0] square_row;
  logic       square_cand;
  logic [7:0] square_line [8];
  logic [2:0] rec_word;

  assign rec_word = strip_done ? 3'd0 : strip_count[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      rdo_rec_we <= 1'b0;
      square_half <= 1'b0;
    end else begin
      rdo_rec_we <= (rec_valid && rec_shape == 2'd0) || square_half || strip_done || (strip_count != 5'd16 && strip_count < 5'd8);
      square_half <= rec_valid && rec_shape == 2'd0;
    end
    if (rec_valid && rec_shape == 2'd0) begin
      square_row <= rec_index;
      square_cand <= rec_cand;
      for (int n = 0; n < 8; n++) square_line[n] <= rec_line[8 + n];
      rdo_rec_part <= 2'd0;
      rdo_rec_cand <= rec_cand;
      rdo_rec_word <= {rec_index, 1'b0};
      for (int n = 0; n < 8; n++) rdo_rec_data[8 * n +: 8] <= rec_line[n];
    end else if (square_half) begin
      rdo_rec_cand <= square_cand;
      rdo_rec_word <= {square_row, 1'b1};
      for (int n = 0; n < 8; n++) rdo_rec_data[8 * n +: 8] <= square_line[n];
    end else if (strip_done || strip_count < 5'd8) begin
      rdo_rec_part <= strip_done ? done_shape : strip_shape;
      rdo_rec_cand <= 1'b0;
      rdo_rec_word <= {strip_done ? done_strip : strip_number, rec_word};
      for (int n = 0; n < 8; n++) rdo_rec_data[8 * n +: 8] <= strip_win ? rec_buf[1][{rec_word, 3'(n)}] : rec_buf[0][{rec_word, 3'(n)}];
    end
  end

  // done after the last level word of the last vertical strip
  logic last_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_word <= 1'b0;
      rdo_done <= 1'b0;
    end else begin
      last_word <= (strip_count == 5'd15) && strip_shape == 2'd2 && strip_number == 2'd3;
      rdo_done <= last_word;
    end
  end

endmodule
