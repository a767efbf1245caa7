module imd_ref_builder (
  input  logic            clk,
  input  logic            rst,

  // search control
  input  logic            search_start,
  input  logic [1:0]      search_slot,
  input  logic [31:0]     search_desc,

  // original reads of u_cu_ram
  output logic            srch_ram_req,
  output logic [6:0]      srch_ram_addr,
  input  logic            srch_ram_gnt,
  input  logic            srch_ram_rvalid,
  input  logic [63:0]     srch_ram_rdata,

  // line word reads
  output logic            line_rd_req,
  output logic [7:0]      line_rd_col,
  input  logic            line_rd_gnt,
  input  logic            line_rd_valid,
  input  logic [127:0]    line_rd_data,

  // original words to the lanes
  output logic            load_valid,
  output logic [4:0]      load_word,
  output logic [63:0]     load_data,

  // references, held through the search, and later the parameters of the nine units
  output logic            refs_ready,
  output logic [391:0]    square_ref,
  output logic [3*136-1:0] row_ref,
  output logic [3*136-1:0] column_ref,
  output logic            params_ready,
  output logic [9*8-1:0]  unit_dc,
  output logic [9*16-1:0] unit_plane_base,
  output logic [9*13-1:0] unit_plane_b,
  output logic [9*13-1:0] unit_plane_c,
  output logic [9*10-1:0] unit_bilinear_t,

  output logic [263:0]    search_above
);

  import imd_pkg::*;

  // descriptor of the CU in the search
  logic [7:0] column;
  logic left_avail;
  logic above_avail;
  logic right_avail;
  logic [1:0] slot;

  // line words: the above-right word of one CU is the above word of the next
  logic [7:0] above_word [16];
  logic [7:0] right_word [16];
  logic [7:0] corner_word;
  logic [7:0] held_column;
  logic held_valid;
  logic reuse;

  // left column: the previous CU's original right column
  logic [7:0] left [16];
  logic [7:0] left_next [16];

  // originals that the strips after the first predict from
  logic [7:0] inner_row [3][16];
  logic [7:0] inner_column [3][16];

  assign reuse = held_valid && (held_column == search_desc[DESC_COL_LSB +: 8] - 8'd1);

  // load sequence
  logic loading;
  logic [5:0] ram_issued;
  logic [5:0] ram_returned;
  logic need_above;
  logic need_right;
  logic [1:0] line_returned;
  logic [1:0] line_expected;

  assign srch_ram_req = loading && !ram_issued[5];
  assign srch_ram_addr = {slot, ram_issued[4:0]};
  assign line_rd_req = loading && (need_above || need_right);
  assign line_rd_col = need_above ? column : column + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      held_valid <= 1'b0;
      refs_ready <= 1'b0;
    end else begin
      refs_ready <= 1'b0;
      if (search_start) begin
        loading <= 1'b1;
        held_valid <= search_desc[DESC_ABOVE_RIGHT];
      end else if (loading && ram_returned[5] && line_returned == line_expected) begin
        loading <= 1'b0;
        refs_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      column <= search_desc[DESC_COL_LSB +: 8];
      left_avail <= search_desc[DESC_LEFT];
      above_avail <= search_desc[DESC_ABOVE];
      right_avail <= search_desc[DESC_ABOVE_RIGHT];
      slot <= search_slot;
      held_column <= search_desc[DESC_COL_LSB +: 8];
      ram_issued <= '0;
      ram_returned <= '0;
      line_returned <= '0;
      need_above <= search_desc[DESC_ABOVE] && !reuse;
      need_right <= search_desc[DESC_ABOVE_RIGHT];
      line_expected <= 2'(search_desc[DESC_ABOVE] && !reuse) + 2'(search_desc[DESC_ABOVE_RIGHT]);
    end else begin
      if (srch_ram_req && srch_ram_gnt)
        ram_issued <= ram_issued + 6'd1;
      if (srch_ram_rvalid)
        ram_returned <= ram_returned + 6'd1;
      if (line_rd_req && line_rd_gnt) begin
        if (need_above)
          need_above <= 1'b0;
        else
          need_right <= 1'b0;
      end
      if (line_rd_valid)
        line_returned <= line_returned + 2'd1;
    end
  end

  // line words arrive in request order, above first
  logic read_above;
  logic line_is_above;

  always_ff @(posedge clk) begin
    if (search_start)
      read_above <= search_desc[DESC_ABOVE] && !reuse;
  end

  assign line_is_above = read_above && (line_returned == 2'd0);

  always_ff @(posedge clk) begin
    if (search_start) begin
      corner_word <= above_word[15];
      if (reuse) begin
        for (int k = 0; k < 16; k++)
          above_word[k] <= right_word[k];
      end
    end else if (line_rd_valid) begin
      for (int k = 0; k < 16; k++) begin
        if (line_is_above)
          above_word[k] <= line_rd_data[8*k +: 8];
        else
          right_word[k] <= line_rd_data[8*k +: 8];
      end
    end
  end

  // originals: left column for the next CU, and the rows and columns that strips use
  logic [3:0] load_row;
  logic load_half;

  assign load_valid = srch_ram_rvalid;
  assign load_word = ram_returned[4:0];
  assign load_data = srch_ram_rdata;
  assign load_row = load_word[4:1];
  assign load_half = load_word[0];

  always_ff @(posedge clk) begin
    if (search_start) begin
      for (int k = 0; k < 16; k++)
        left[k] <= left_next[k];
    end
    if (load_valid && load_half)
      left_next[load_row] <= load_data[63:56];
  end

  for (genvar s = 0; s < 3; s++) begin : g_inner
    always_ff @(posedge clk) begin
      if (load_valid && load_row == 4'(4 * s + 3)) begin
        for (int k = 0; k < 8; k++)
          inner_row[s][8*load_half+k] <= load_data[8*k +: 8];
      end
      if (load_valid && load_half == (s == 2)) begin
        inner_column[s][load_row] <= load_data[8*((4*s+3) % 8) +: 8];
      end
    end
  end

  // square references after availability and padding, E[-16..32]; E[-17..-32] repeat E[-16]
  logic [7:0] square [-16:32];
  logic [7:0] corner_value;

  always_comb begin
    for (int k = 1; k <= 16; k++)
      square[k] = above_avail ? above_word[k-1] : 8'd128;
    for (int k = 17; k <= 32; k++)
      square[k] = right_avail ? right_word[k-17] : square[16];
    for (int k = 1; k <= 16; k++)
      square[-k] = left_avail ? left[k-1] : 8'd128;
    if (left_avail && above_avail)
      corner_value = corner_word;
    else if (above_avail)
      corner_value = square[1];
    else if (left_avail)
      corner_value = square[-1];
    else
      corner_value = 8'd128;
    square[0] = corner_value;
  end

  for (genvar k = 0; k <= 32; k++) begin : g_above
    assign search_above[8*k +: 8] = square[k];
  end

  // square references and the strip edges inside the CU, corner first
  for (genvar k = -16; k <= 32; k++) begin : g_square
    assign square_ref[8*(k+16) +: 8] = square[k];
  end

  for (genvar s = 0; s < 3; s++) begin : g_edge
    assign row_ref[136*s +: 8] = left_avail ? square[-4*(s+1)] : inner_row[s][0];
    assign column_ref[136*s +: 8] = above_avail ? square[4*(s+1)] : inner_column[s][0];
    for (genvar k = 1; k <= 16; k++) begin : g_sample
      assign row_ref[136*s + 8*k +: 8] = inner_row[s][k-1];
      assign column_ref[136*s + 8*k +: 8] = inner_column[s][k-1];
    end
  end

  // parameters, one unit after the other while the angular modes run
  imd_srch_params u_params (
    .clk,
    .rst,
    .search_start,
    .refs_ready,
    .left_avail,
    .above_avail,
    .square_ref,
    .row_ref,
    .column_ref,
    .params_ready,
    .unit_dc,
    .unit_plane_base,
    .unit_plane_b,
    .unit_plane_c,
    .unit_bilinear_t
  );

endmodule
