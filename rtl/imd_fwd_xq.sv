module imd_fwd_xq (
  input  logic               clk,
  input  logic               rst,

  // stage start and original samples
  input  logic               rdo_start,
  input  logic [1:0]         rdo_slot,
  input  logic [5:0]         rdo_qp,
  output logic               rdo_ram_req,
  output logic [6:0]         rdo_ram_addr,
  input  logic               rdo_ram_gnt,
  input  logic               rdo_ram_rvalid,
  input  logic [63:0]        rdo_ram_rdata,
  output logic [4:0]         orig_rows,

  // tokens
  input  logic               early_valid,
  input  logic [1:0]         early_kind,
  input  logic [1:0]         early_shape,
  input  logic [1:0]         early_strip,
  input  logic [3:0]         early_index,
  input  logic               pred_row_valid,
  input  logic [1:0]         tok_kind,
  input  logic [1:0]         tok_shape,
  input  logic [1:0]         tok_strip,
  input  logic               tok_cand,
  input  logic [3:0]         tok_index,
  input  logic [1:0]         tok_sec,
  input  logic [127:0]       pred_row,

  // transpose store of the square
  output logic               store_row_we,
  output logic [3:0]         store_row_index,
  output logic signed [15:0] store_row_data [16],
  output logic [3:0]         store_col_index,
  input  logic signed [15:0] store_col_data [16],

  // originals of the row in reconstruction
  output logic [127:0]       ssd_orig,

  // levels, two cycles after their slot
  output logic               slot_valid,
  output logic [1:0]         slot_kind,
  output logic [1:0]         slot_shape,
  output logic               slot_cand,
  output logic [3:0]         slot_col,
  output logic               slot_last,
  output logic [1:0]         slot_sec,
  output logic [1:0]         slot_group,
  output logic [15:0]        slot_mask,
  output logic signed [15:0] slot_level [16],

  // level bits of each candidate
  output logic [13:0]        cand_bits [2]
);

  localparam logic [1:0] KIND_FWD = 2'd0;
  localparam logic [1:0] KIND_COL = 2'd1;
  localparam logic [1:0] KIND_REC = 2'd3;

  // slot kinds
  localparam logic [1:0] SLOT_PART = 2'd0;
  localparam logic [1:0] SLOT_CORNER = 2'd1;
  localparam logic [1:0] SLOT_COLUMN = 2'd2;
  localparam logic [1:0] SLOT_SQ_CORNER = 2'd3;

  localparam logic [15:0] QUANT_SCALE [64] = '{
    16'd32768, 16'd29775, 16'd27554, 16'd25268, 16'd23170, 16'd21247, 16'd19369, 16'd17770,
    16'd16302, 16'd15024, 16'd13777, 16'd12634, 16'd11626, 16'd10624, 16'd9742, 16'd8958,
    16'd8192, 16'd7512, 16'd6889, 16'd6305, 16'd5793, 16'd5303, 16'd4878, 16'd4467,
    16'd4091, 16'd3756, 16'd3444, 16'd3161, 16'd2894, 16'd2654, 16'd2435, 16'd2235,
    16'd2048, 16'd1878, 16'd1722, 16'd1579, 16'd1449, 16'd1329, 16'd1218, 16'd1117,
    16'd1024, 16'd939, 16'd861, 16'd790, 16'd724, 16'd664, 16'd609, 16'd558,
    16'd512, 16'd470, 16'd430, 16'd395, 16'd362, 16'd332, 16'd304, 16'd279,
    16'd256, 16'd235, 16'd215, 16'd197, 16'd181, 16'd166, 16'd152, 16'd140
  };

  // words of a strip outside its 4x4 corner, three groups of four, in the
  // order of the quantizer slots; a horizontal strip's word w is row w / 4
  localparam logic [3:0] HOR_WORDS [3][4] = '{
    '{4'd1, 4'd2, 4'd3, 4'd5},
    '{4'd6, 4'd7, 4'd9, 4'd10},
    '{4'd11, 4'd13, 4'd14, 4'd15}
  };

  // original samples, loaded once a CU
  logic [7:0] orig [16][16];
  logic [5:0] issued;
  logic [5:0] received;

  assign rdo_ram_req = (issued != 6'd32);
  assign rdo_ram_addr = {rdo_slot, issued[4:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= 6'd32;
      received <= 6'd32;
    end else if (rdo_start) begin
      issued <= '0;
      received <= '0;
    end else begin
      if (rdo_ram_req && rdo_ram_gnt) issued <= issued + 6'd1;
      if (rdo_ram_rvalid) received <= received + 6'd1;
    end
  end

  assign orig_rows = received[5:1];

  always_ff @(posedge clk) begin
    if (rdo_ram_rvalid) begin
      for (int i = 0; i < 8; i++) orig[received[4:1]][{received[0], 3'(i)}] <= rdo_ram_rdata[8 * i +: 8];
    end
  end

  // quantizer scale of the CU
  logic [15:0] quant_scale;

  always_ff @(posedge clk) begin
    if (rdo_start) quant_scale <= QUANT_SCALE[rdo_qp];
  end

  // originals of the next row, and the store column of the square
  function automatic logic [127:0] orig_line(input logic [7:0] samples [16][16], input logic column, input logic [3:0] index);
    logic [127:0] line;
    for (int k = 0; k < 16; k++) line[8 * k +: 8] = column ? samples[k][index] : samples[index][k];
    return line;
  endfunction

  logic [3:0]         early_line;
  logic [127:0]       orig_row;
  logic signed [15:0] column_in [16];

  always_comb begin
    early_line = (early_shape == 2'd0) ? early_index : {early_strip, early_index[1:0]};
  end

  assign store_col_index = early_index;

  always_ff @(posedge clk) begin
    if (early_valid && early_kind == KIND_FWD) orig_row <= orig_line(orig, early_shape == 2'd2, early_line);
    if (early_valid && early_kind == KIND_COL) column_in <= store_col_data;
  end

  // originals for the distortion of a reconstructed row
  always_ff @(posedge clk) begin
    if (pred_row_valid && tok_kind == KIND_REC) begin
      ssd_orig <= orig_line(orig, tok_shape == 2'd2, (tok_shape == 2'd0) ? tok_index : {tok_strip, tok_index[1:0]});
    end
  end

  // residual and the 16-point stage; a vertical strip's 16-point columns
  // run first and unscaled, which is exact because its 4-point row stage
  // has no shift
  logic               fwd_token;
  logic signed [15:0] f16_in [16];
  logic [1:0]         f16_shift;
  logic signed [17:0] f16_out [16];
  logic [2:0]         f16_valid;
  logic [1:0]         f16_kind [3];
  logic [1:0]         f16_shape [3];
  logic               f16_cand [3];
  logic [3:0]         f16_index [3];
  logic [1:0]         f16_sec [3];

  assign fwd_token = pred_row_valid && (tok_kind == KIND_FWD || tok_kind == KIND_COL);

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (tok_kind == KIND_COL) f16_in[k] = column_in[k];
      else f16_in[k] = 16'($signed({1'b0, orig_row[8 * k +: 8]}) - $signed({1'b0, pred_row[8 * k +: 8]}));
    end
    if (tok_kind == KIND_COL) f16_shift = 2'd2;
    else if (tok_shape == 2'd2) f16_shift = 2'd0;
    else f16_shift = 2'd1;
  end

  imd_rdo_fwd16 u_fwd16 (
    .clk(clk),
    .en(fwd_token || f16_valid[1:0] != 2'b00),
    .shift_sel(f16_shift),
    .x(f16_in),
    .y(f16_out)
  );

  always_ff @(posedge clk) begin
    if (rst) f16_valid <= '0;
    else f16_valid <= {f16_valid[1:0], fwd_token};
  end

  always_ff @(posedge clk) begin
    if (fwd_token || f16_valid[1:0] != 2'b00) begin
      f16_kind[0] <= tok_kind;
      f16_shape[0] <= tok_shape;
      f16_cand[0] <= tok_cand;
      f16_index[0] <= tok_index;
      f16_sec[0] <= tok_sec;
      for (int s = 1; s < 3; s++) begin
        f16_kind[s] <= f16_kind[s - 1];
        f16_shape[s] <= f16_shape[s - 1];
        f16_cand[s] <= f16_cand[s - 1];
        f16_index[s] <= f16_index[s - 1];
        f16_sec[s] <= f16_sec[s - 1];
      end
    end
  end

  logic       out_valid;
  logic       out_fwd;
  logic       out_col;
  logic [1:0] out_shape;
  logic [3:0] out_index;

  assign out_valid = f16_valid[2];
  assign out_fwd = out_valid && f16_kind[2] == KIND_FWD;
  assign out_col = out_valid && f16_kind[2] == KIND_COL;
  assign out_shape = f16_shape[2];
  assign out_index = f16_index[2];

  // rows of the square into the store
  always_comb begin
    store_row_we = out_fwd && out_shape == 2'd0;
    store_row_index = out_index;
    for (int k = 0; k < 16; k++) store_row_data[k] = 16'(f16_out[k]);
  end

  // 4-point stage of a strip over its four gathered lines
  logic signed [17:0] gather [3][16];
  logic signed [17:0] f4_in [4][16];
  logic signed [15:0] block [4][16];
  logic               f4_fire;

  assign f4_fire = out_fwd && out_shape != 2'd0 && out_index[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (out_fwd && out_shape != 2'd0 && out_index[1:0] != 2'd3) gather[out_index[1:0]] <= f16_out;
  end

  always_comb begin
    for (int v = 0; v < 3; v++) f4_in[v] = gather[v];
    f4_in[3] = f16_out;
  end

  imd_rdo_fwd4 u_fwd4 (
    .clk(clk),
    .en(f4_fire),
    .shift9(out_shape == 2'd2),
    .x(f4_in),
    .y(block)
  );

  // block phase counts the four quantizer slots of a strip candidate
  logic [1:0] block_shape;
  logic       block_cand;
  logic [1:0] block_sec;
  logic [2:0] block_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_phase <= 3'd4;
    end else if (f4_fire) begin
      block_phase <= 3'd0;
    end else if (block_phase != 3'd4) begin
      block_phase <= block_phase + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (f4_fire) begin
      block_shape <= out_shape;
      block_cand <= f16_cand[2];
      block_sec <= f16_sec[2];
    end
  end

  // 4x4 corner of the square, gathered from its first four columns
  logic signed [15:0] corner_gather [16];
  logic               corner_ready;
  logic               square_cand;
  logic [1:0]         square_sec;

  always_ff @(posedge clk) begin
    if (out_col && out_index < 4'd4) begin
      for (int r = 0; r < 4; r++) corner_gather[{2'(r), out_index[1:0]}] <= 16'(f16_out[r]);
      square_cand <= f16_cand[2];
      square_sec <= f16_sec[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) corner_ready <= 1'b0;
    else corner_ready <= out_col && out_index == 4'd3;
  end

  // secondary transform, columns then rows
  logic signed [15:0] corner_in [16];
  logic signed [15:0] sec_col_out [16];
  logic signed [15:0] sec_col [16];
  logic signed [15:0] sec_row_out [16];
  logic signed [15:0] sec_row [16];
  logic               sec_start;
  logic               sec_col_valid;
  logic               sec_row_valid;
  logic               sec_square;
  logic               sec_cand;
  logic [1:0]         sec_flags;
  logic [1:0]         sec_shape;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (corner_ready) corner_in[4 * r + c] = corner_gather[4 * r + c];
        else if (block_shape == 2'd2) corner_in[4 * r + c] = block[c][r];
        else corner_in[4 * r + c] = block[r][c];
      end
    end
  end

  assign sec_start = corner_ready || block_phase == 3'd0;

  imd_rdo_sec #(
    .COLUMNS(1'b1),
    .INVERSE(1'b0)
  ) u_sec_col (
    .apply(corner_ready ? square_sec[0] : block_sec[0]),
    .x(corner_in),
    .y(sec_col_out)
  );

  imd_rdo_sec #(
    .COLUMNS(1'b0),
    .INVERSE(1'b0)
  ) u_sec_row (
    .apply(sec_flags[1]),
    .x(sec_col),
    .y(sec_row_out)
  );

  always_ff @(posedge clk) begin
    if (sec_start) begin
      sec_col <= sec_col_out;
      sec_square <= corner_ready;
      sec_cand <= corner_ready ? square_cand : block_cand;
      sec_flags <= corner_ready ? square_sec : block_sec;
      sec_shape <= corner_ready ? 2'd0 : block_shape;
    end
    if (sec_col_valid) sec_row <= sec_row_out;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sec_col_valid <= 1'b0;
      sec_row_valid <= 1'b0;
    end else begin
      sec_col_valid <= sec_start;
      sec_row_valid <= sec_col_valid;
    end
  end

  // quantizer slot: a square column, a corner, or a group of a strip
  logic               quant_valid;
  logic signed [15:0] quant_in [16];
  logic [1:0]         quant_kind;
  logic [1:0]         quant_shape;
  logic               quant_cand;
  logic [3:0]         quant_col;
  logic               quant_last;
  logic               quant_first;
  logic [1:0]         quant_sec;
  logic [1:0]         quant_group;
  logic [15:0]        quant_mask;
  logic [1:0]         group;
  logic [3:0]         word;
  logic [3:0]         row;
  logic [3:0]         col;

  always_comb begin
    quant_valid = 1'b0;
    quant_kind = SLOT_PART;
    quant_shape = block_shape;
    quant_cand = block_cand;
    quant_col = out_index;
    quant_last = 1'b0;
    quant_first = 1'b0;
    quant_sec = block_sec;
    quant_mask = 16'hffff;
    group = (block_phase == 3'd3) ? 2'd2 : block_phase[1:0];
    word = '0;
    row = '0;
    col = '0;
    quant_group = group;
    for (int n = 0; n < 16; n++) quant_in[n] = '0;
    if (out_col) begin
      quant_valid = 1'b1;
      quant_kind = SLOT_COLUMN;
      quant_shape = 2'd0;
      quant_cand = f16_cand[2];
      quant_sec = f16_sec[2];
      quant_mask = (out_index < 4'd4) ? 16'hfff0 : 16'hffff;
      quant_first = (out_index == 4'd0);
      for (int n = 0; n < 16; n++) quant_in[n] = 16'(f16_out[n]);
    end else if (sec_row_valid) begin
      quant_valid = 1'b1;
      quant_kind = sec_square ? SLOT_SQ_CORNER : SLOT_CORNER;
      quant_shape = sec_shape;
      quant_cand = sec_cand;
      quant_sec = sec_flags;
      quant_group = 2'd3;
      for (int n = 0; n < 16; n++) quant_in[n] = sec_row[n];
    end else if (block_phase != 3'd4) begin
      quant_valid = 1'b1;
      quant_last = (block_phase == 3'd3);
      quant_first = (block_phase == 3'd0);
      for (int n = 0; n < 16; n++) begin
        if (block_shape == 2'd2) begin
          row = 4'd4 + {group, 2'b00} + 4'(n >> 2);
          col = 4'(n & 3);
          quant_in[n] = block[col[1:0]][row];
        end else begin
          word = HOR_WORDS[group][n >> 2];
          row = {2'b00, word[3:2]};
          col = {word[1:0], 2'(n & 3)};
          quant_in[n] = block[row[1:0]][col];
        end
      end
    end
  end

  // slot descriptor
  logic       desc_valid [2];
  logic [1:0] desc_kind [2];
  logic [1:0] desc_shape [2];
  logic       desc_cand [2];
  logic [3:0] desc_col [2];
  logic       desc_last [2];
  logic       desc_first [2];
  logic [1:0] desc_sec [2];
  logic [1:0] desc_group [2];
  logic [15:0] desc_mask [2];

  imd_rdo_quant u_quant (
    .clk(clk),
    .en(quant_valid || desc_valid[0]),
    .strip(quant_shape != 2'd0),
    .scale(quant_scale),
    .coef(quant_in),
    .level(slot_level)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid[0] <= 1'b0;
      desc_valid[1] <= 1'b0;
    end else begin
      desc_valid[0] <= quant_valid;
      desc_valid[1] <= desc_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (quant_valid || desc_valid[0]) begin
      desc_kind[0] <= quant_kind;
      desc_shape[0] <= quant_shape;
      desc_cand[0] <= quant_cand;
      desc_col[0] <= quant_col;
      desc_last[0] <= quant_last;
      desc_first[0] <= quant_first;
      desc_sec[0] <= quant_sec;
      desc_group[0] <= quant_group;
      desc_mask[0] <= quant_mask;
      desc_kind[1] <= desc_kind[0];
      desc_shape[1] <= desc_shape[0];
      desc_cand[1] <= desc_cand[0];
      desc_col[1] <= desc_col[0];
      desc_last[1] <= desc_last[0];
      desc_first[1] <= desc_first[0];
      desc_sec[1] <= desc_sec[0];
      desc_group[1] <= desc_group[0];
      desc_mask[1] <= desc_mask[0];
    end
  end

  assign slot_valid = desc_valid[1];
  assign slot_kind = desc_kind[1];
  assign slot_shape = desc_shape[1];
  assign slot_cand = desc_cand[1];
  assign slot_col = desc_col[1];
  assign slot_last = desc_last[1];
  assign slot_sec = desc_sec[1];
  assign slot_group = desc_group[1];
  assign slot_mask = desc_mask[1];

  // level bits, summed per candidate; the first slot of a candidate
  // clears its sum
  logic [9:0] slot_bits;
  logic       bits_valid [2];
  logic       bits_first [2];
  logic       bits_cand [2];
  logic       slot_first;

  assign slot_first = desc_first[1];

  imd_rdo_bits u_bits (
    .clk(clk),
    .en(slot_valid || bits_valid[0]),
    .mask(slot_mask),
    .level(slot_level),
    .bits(slot_bits)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bits_valid[0] <= 1'b0;
      bits_valid[1] <= 1'b0;
    end else begin
      bits_valid[0] <= slot_valid;
      bits_valid[1] <= bits_valid[0];
    end
    bits_first[0] <= slot_first;
    bits_cand[0] <= slot_cand;
    bits_first[1] <= bits_first[0];
    bits_cand[1] <= bits_cand[0];
  end

  always_ff @(posedge clk) begin
    if (bits_valid[1]) begin
      if (bits_first[1]) cand_bits[bits_cand[1]] <= 14'(slot_bits);
      else cand_bits[bits_cand[1]] <= cand_bits[bits_cand[1]] + 14'(slot_bits);
    end
  end

endmodule
