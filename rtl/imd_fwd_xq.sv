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

  // quantizer scale of each QP
  function automatic logic [15:0] quant_scale_of(input logic [5:0] qp);
    case (qp)
      6'd0: quant_scale_of = 16'd32768;
      6'd1: quant_scale_of = 16'd29775;
      6'd2: quant_scale_of = 16'd27554;
      6'd3: quant_scale_of = 16'd25268;
      6'd4: quant_scale_of = 16'd23170;
      6'd5: quant_scale_of = 16'd21247;
      6'd6: quant_scale_of = 16'd19369;
      6'd7: quant_scale_of = 16'd17770;
      6'd8: quant_scale_of = 16'd16302;
      6'd9: quant_scale_of = 16'd15024;
      6'd10: quant_scale_of = 16'd13777;
      6'd11: quant_scale_of = 16'd12634;
      6'd12: quant_scale_of = 16'd11626;
      6'd13: quant_scale_of = 16'd10624;
      6'd14: quant_scale_of = 16'd9742;
      6'd15: quant_scale_of = 16'd8958;
      6'd16: quant_scale_of = 16'd8192;
      6'd17: quant_scale_of = 16'd7512;
      6'd18: quant_scale_of = 16'd6889;
      6'd19: quant_scale_of = 16'd6305;
      6'd20: quant_scale_of = 16'd5793;
      6'd21: quant_scale_of = 16'd5303;
      6'd22: quant_scale_of = 16'd4878;
      6'd23: quant_scale_of = 16'd4467;
      6'd24: quant_scale_of = 16'd4091;
      6'd25: quant_scale_of = 16'd3756;
      6'd26: quant_scale_of = 16'd3444;
      6'd27: quant_scale_of = 16'd3161;
      6'd28: quant_scale_of = 16'd2894;
      6'd29: quant_scale_of = 16'd2654;
      6'd30: quant_scale_of = 16'd2435;
      6'd31: quant_scale_of = 16'd2235;
      6'd32: quant_scale_of = 16'd2048;
      6'd33: quant_scale_of = 16'd1878;
      6'd34: quant_scale_of = 16'd1722;
      6'd35: quant_scale_of = 16'd1579;
      6'd36: quant_scale_of = 16'd1449;
      6'd37: quant_scale_of = 16'd1329;
      6'd38: quant_scale_of = 16'd1218;
      6'd39: quant_scale_of = 16'd1117;
      6'd40: quant_scale_of = 16'd1024;
      6'd41: quant_scale_of = 16'd939;
      6'd42: quant_scale_of = 16'd861;
      6'd43: quant_scale_of = 16'd790;
      6'd44: quant_scale_of = 16'd724;
      6'd45: quant_scale_of = 16'd664;
      6'd46: quant_scale_of = 16'd609;
      6'd47: quant_scale_of = 16'd558;
      6'd48: quant_scale_of = 16'd512;
      6'd49: quant_scale_of = 16'd470;
      6'd50: quant_scale_of = 16'd430;
      6'd51: quant_scale_of = 16'd395;
      6'd52: quant_scale_of = 16'd362;
      6'd53: quant_scale_of = 16'd332;
      6'd54: quant_scale_of = 16'd304;
      6'd55: quant_scale_of = 16'd279;
      6'd56: quant_scale_of = 16'd256;
      6'd57: quant_scale_of = 16'd235;
      6'd58: quant_scale_of = 16'd215;
      6'd59: quant_scale_of = 16'd197;
      6'd60: quant_scale_of = 16'd181;
      6'd61: quant_scale_of = 16'd166;
      6'd62: quant_scale_of = 16'd152;
      6'd63: quant_scale_of = 16'd140;
    endcase
  endfunction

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
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < 16; c++) begin
          if (received[4:1] == 4'(r) && received[0] == c[3]) orig[r][c] <= rdo_ram_rdata[8 * (c % 8) +: 8];
        end
      end
    end
  end

  // quantizer scale of the CU, one copy for every four coefficients. Each
  // copy is its own kept register, because synthesis merges equal flops.
  logic [15:0] quant_scale [4];

  for (genvar i = 0; i < 4; i++) begin : scale_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rdo_start) quant_scale[i] <= quant_scale_of(rdo_qp);
    end
  end

  // originals of a forward or reconstruction row, read one cycle ahead of
  // the token. The two kinds never meet in that stage, so one read port
  // serves both.
  logic [3:0]         early_line;
  logic               early_read;
  logic [127:0]       orig_row;
  logic signed [15:0] column_in [16];

  assign early_line = (early_shape == 2'd0) ? early_index : {early_strip, early_index[1:0]};
  assign early_read = early_valid && (early_kind == KIND_FWD || early_kind == KIND_REC);
  assign store_col_index = early_index;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (early_read) orig_row[8 * k +: 8] <= (early_shape == 2'd2) ? orig[k][early_line] : orig[early_line][k];
    end
    for (int k = 0; k < 16; k++) begin
      if (early_valid && early_kind == KIND_COL) column_in[k] <= store_col_data[k];
    end
    if (pred_row_valid && tok_kind == KIND_REC) ssd_orig <= orig_row;
  end

  // residual and the 16-point stage; a vertical strip's 16-point columns
  // run first and unscaled, which is exact because its 4-point row stage
  // has no shift
  logic               fwd_token;
  logic [15:0]        column_token;
  logic signed [15:0] f16_in [16];
  logic [1:0]         f16_shift;
  logic signed [17:0] f16_out [16];
  logic [1:0]         f16_valid;
  logic [1:0]         f16_kind [2];
  logic [1:0]         f16_shape [3];
  logic               f16_cand [3];
  logic [3:0]         f16_index [3];
  logic [1:0]         f16_sec [3];

  assign fwd_token = pred_row_valid && (tok_kind == KIND_FWD || tok_kind == KIND_COL);

  // a column token is known from its early strobe, so its input select is
  // registered here rather than decoded from the token, one kept copy a
  // sample
  for (genvar k = 0; k < 16; k++) begin : column_copy
    (* keep *)
    always_ff @(posedge clk) begin
      column_token[k] <= early_valid && early_kind == KIND_COL;
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (column_token[k]) f16_in[k] = column_in[k];
      else f16_in[k] = 16'($signed({1'b0, orig_row[8 * k +: 8]}) - $signed({1'b0, pred_row[8 * k +: 8]}));
    end
  end

  always_comb begin
    if (tok_kind == KIND_COL) f16_shift = 2'd2;
    else if (tok_shape == 2'd2) f16_shift = 2'd0;
    else f16_shift = 2'd1;
  end

  imd_rdo_fwd16 u_fwd16 (
    .clk(clk),
    .en(fwd_token || f16_valid != 2'b00),
    .shift_sel(f16_shift),
    .x(f16_in),
    .y(f16_out)
  );

  always_ff @(posedge clk) begin
    if (rst) f16_valid <= '0;
    else f16_valid <= {f16_valid[0], fwd_token};
  end

  always_ff @(posedge clk) begin
    if (fwd_token || f16_valid != 2'b00) begin
      f16_kind[0] <= tok_kind;
      f16_kind[1] <= f16_kind[0];
      f16_shape[0] <= tok_shape;
      f16_cand[0] <= tok_cand;
      f16_index[0] <= tok_index;
      f16_sec[0] <= tok_sec;
      for (int s = 1; s < 3; s++) begin
        f16_shape[s] <= f16_shape[s - 1];
        f16_cand[s] <= f16_cand[s - 1];
        f16_index[s] <= f16_index[s - 1];
        f16_sec[s] <= f16_sec[s - 1];
      end
    end
  end

  logic        out_fwd;
  logic        out_col;
  logic [1:0]  out_shape;
  logic [3:0]  out_index;
  logic        f4_fire;
  logic        f4_fire_next;
  logic        square_corner;
  logic        square_corner_next;
  logic [15:0] out_vertical;
  logic [15:0] round_vertical;

  // kinds and corner events leaving the 16-point stage, decoded a cycle
  // ahead because they select the quantizer and secondary-transform inputs
  assign f4_fire_next = f16_valid[1] && f16_kind[1] == KIND_FWD && f16_shape[1] != 2'd0 && f16_index[1][1:0] == 2'd3;
  assign square_corner_next = f16_valid[1] && f16_kind[1] == KIND_COL && f16_index[1] == 4'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_fwd <= 1'b0;
      out_col <= 1'b0;
      f4_fire <= 1'b0;
      square_corner <= 1'b0;
    end else begin
      out_fwd <= f16_valid[1] && f16_kind[1] == KIND_FWD;
      out_col <= f16_valid[1] && f16_kind[1] == KIND_COL;
      f4_fire <= f4_fire_next;
      square_corner <= square_corner_next;
    end
  end

  // direction of the strip in the 4-point stage, with kept copies a
  // position for the output select and for the rounding, which enters the
  // adders at their first level
  for (genvar j = 0; j < 16; j++) begin : vertical_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (fwd_token || f16_valid != 2'b00) begin
        out_vertical[j] <= f16_shape[1] == 2'd2;
        round_vertical[j] <= f16_shape[1] == 2'd2;
      end
    end
  end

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
  logic signed [15:0] block_group [16];
  logic signed [15:0] block_corner [16];
  logic [1:0]         block_shape;
  logic               block_cand;
  logic [1:0]         block_sec;
  logic [2:0]         block_phase;

  always_ff @(posedge clk) begin
    for (int v = 0; v < 3; v++) begin
      for (int k = 0; k < 16; k++) begin
        if (out_fwd && out_shape != 2'd0 && out_index[1:0] == 2'(v)) gather[v][k] <= f16_out[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      for (int v = 0; v < 3; v++) f4_in[v][k] = gather[v][k];
      f4_in[3][k] = f16_out[k];
    end
  end

  // load and advance of the 4-point queue, one kept copy a position
  logic [15:0] queue_load;
  logic [15:0] queue_advance;

  for (genvar n = 0; n < 16; n++) begin : queue_select_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        queue_load[n] <= 1'b0;
        queue_advance[n] <= 1'b0;
      end else begin
        queue_load[n] <= f4_fire_next;
        queue_advance[n] <= f4_fire || block_phase == 3'd0;
      end
    end
  end

  imd_rdo_fwd4 u_fwd4 (
    .clk(clk),
    .load(queue_load),
    .advance(queue_advance),
    .vertical(out_vertical),
    .vertical_round(round_vertical),
    .x(f4_in),
    .group(block_group),
    .corner(block_corner)
  );

  // block phase counts the four quantizer slots of a strip candidate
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

  // 4x4 corner of the square, gathered from its first three columns; the
  // fourth joins them on the way into the secondary transform
  logic signed [15:0] corner_gather [16];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (out_col && out_index < 4'd3 && out_index[1:0] == 2'(n % 4)) corner_gather[n] <= 16'(f16_out[n / 4]);
    end
  end

  // secondary transform, columns then rows. One unit serves both passes,
  // since corners come at least four cycles apart. Its input register takes
  // a corner and then the transposed column pass, so that the unit sees no
  // select; the row pass therefore runs on the transposed block.
  logic signed [15:0] sec_in [16];
  logic signed [15:0] sec_out [16];
  logic signed [15:0] sec_row [16];
  logic               sec_apply;
  logic               sec_apply_next;
  logic               sec_start;
  logic               sec_col_valid;
  logic               sec_row_valid;
  logic               sec_square;
  logic               sec_cand;
  logic [1:0]         sec_flags;
  logic [1:0]         sec_shape;

  always_comb begin
    if (f4_fire || square_corner) sec_apply_next = f16_sec[2][0];
    else if (sec_start) sec_apply_next = sec_flags[1];
    else sec_apply_next = sec_apply;
  end

  always_ff @(posedge clk) begin
    sec_apply <= sec_apply_next;
  end

  // the unit always transforms, and a pass without the transform takes the
  // transposed input instead of the unit's output
  imd_rdo_sec #(
    .INVERSE(1'b0)
  ) u_sec (
    .apply(1'b1),
    .x(sec_in),
    .y(sec_out)
  );

  // register selects, one-hot in the order of priority of the loads, with a
  // kept copy for every word. They are decoded a cycle ahead so that each
  // word's mux sees flops of low fanout.
  logic [15:0] in_strip;
  logic [15:0] in_square;
  logic [15:0] in_pass;
  logic [15:0] in_bypass;
  logic [15:0] row_pass;
  logic [15:0] row_bypass;

  for (genvar n = 0; n < 16; n++) begin : sec_select_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        in_strip[n] <= 1'b0;
        in_square[n] <= 1'b0;
        in_pass[n] <= 1'b0;
        in_bypass[n] <= 1'b0;
        row_pass[n] <= 1'b0;
        row_bypass[n] <= 1'b0;
      end else begin
        in_strip[n] <= f4_fire_next;
        in_square[n] <= !f4_fire_next && square_corner_next;
        in_pass[n] <= !f4_fire_next && !square_corner_next && (f4_fire || square_corner) && sec_apply_next;
        in_bypass[n] <= !f4_fire_next && !square_corner_next && (f4_fire || square_corner) && !sec_apply_next;
        row_pass[n] <= sec_start && sec_apply_next;
        row_bypass[n] <= sec_start && !sec_apply_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (in_strip[n] || in_square[n] || in_pass[n] || in_bypass[n]) begin
        sec_in[n] <= ({16{in_strip[n]}} & block_corner[n])
                     | ({16{in_square[n]}} & ((n % 4 == 3) ? 16'(f16_out[n / 4]) : corner_gather[n]))
                     | ({16{in_pass[n]}} & sec_out[4 * (n % 4) + n / 4])
                     | ({16{in_bypass[n]}} & sec_in[4 * (n % 4) + n / 4]);
      end
      if (row_pass[n] || row_bypass[n]) begin
        sec_row[n] <= ({16{row_pass[n]}} & sec_out[4 * (n % 4) + n / 4])
                      | ({16{row_bypass[n]}} & sec_in[4 * (n % 4) + n / 4]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (f4_fire || square_corner) begin
      sec_square <= square_corner;
      sec_cand <= f16_cand[2];
      sec_flags <= f16_sec[2];
      sec_shape <= f4_fire ? out_shape : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sec_start <= 1'b0;
      sec_col_valid <= 1'b0;
      sec_row_valid <= 1'b0;
    end else begin
      sec_start <= f4_fire || square_corner;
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

  // source of the quantizer input, one select for each source, decoded a
  // cycle ahead, with a kept copy for every coefficient
  logic [15:0] take_column;
  logic [15:0] take_corner;
  logic [15:0] take_group;

  for (genvar n = 0; n < 16; n++) begin : quant_select_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        take_column[n] <= 1'b0;
        take_corner[n] <= 1'b0;
        take_group[n] <= 1'b0;
      end else begin
        take_column[n] <= f16_valid[1] && f16_kind[1] == KIND_COL;
        take_corner[n] <= !(f16_valid[1] && f16_kind[1] == KIND_COL) && sec_col_valid;
        take_group[n] <= !(f16_valid[1] && f16_kind[1] == KIND_COL) && !sec_col_valid && (f4_fire || (block_phase != 3'd4 && block_phase != 3'd3));
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      quant_in[n] = ({16{take_column[n]}} & 16'(f16_out[n]))
                    | ({16{take_corner[n]}} & sec_row[n])
                    | ({16{take_group[n]}} & block_group[n]);
    end
  end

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
    quant_group = (block_phase == 3'd3) ? 2'd2 : block_phase[1:0];
    if (out_col) begin
      quant_valid = 1'b1;
      quant_kind = SLOT_COLUMN;
      quant_shape = 2'd0;
      quant_cand = f16_cand[2];
      quant_sec = f16_sec[2];
      quant_mask = (out_index < 4'd4) ? 16'hfff0 : 16'hffff;
      quant_first = (out_index == 4'd0);
    end else if (sec_row_valid) begin
      quant_valid = 1'b1;
      quant_kind = sec_square ? SLOT_SQ_CORNER : SLOT_CORNER;
      quant_shape = sec_shape;
      quant_cand = sec_cand;
      quant_sec = sec_flags;
      quant_group = 2'd3;
    end else if (block_phase != 3'd4) begin
      quant_valid = 1'b1;
      quant_last = (block_phase == 3'd3);
      quant_first = (block_phase == 3'd0);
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
      for (int c = 0; c < 2; c++) begin
        if (bits_cand[1] == c[0]) cand_bits[c] <= (bits_first[1] ? 14'd0 : cand_bits[c]) + 14'(slot_bits);
      end
    end
  end

endmodule
