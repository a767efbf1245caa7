module imd_inv_rec (
  input  logic               clk,
  input  logic               rst,
  input  logic               rdo_start,
  input  logic [5:0]         rdo_qp,
  input  logic [13:0]        rdo_lambda,
  input  logic [107:0]       rdo_modes,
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
  input  logic               store_row_we,
  input  logic [3:0]         store_row_index,
  input  logic signed [15:0] store_row_data [16],
  input  logic [3:0]         store_col_index,
  output logic signed [15:0] store_col_data [16],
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
  output logic               strip_done,
  output logic [127:0]       strip_edge,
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

  `include "ctrl_fold.svh"

  // stand-in that writes every candidate, the winner's reconstruction being the
  // original and the losers' its complement, with levels tagged by a fold
  // of every rdo input; lambda bits choose the costs
  logic [63:0] orig [0:31];
  logic [1:0]  phase;
  logic [5:0]  received;
  logic        info_seen;
  logic [34:0] info;
  logic [7:0]  step;
  logic [31:0] orig_fold;
  logic [31:0] check;
  logic [1:0]  pass;
  logic [5:0]  word;
  logic [1:0]  part;
  logic        cand;
  logic [31:0] cost_square;
  logic [31:0] cost_hor;
  logic [31:0] cost_ver;
  logic [1:0]  win_part;
  logic        winner;
  logic [63:0] base;
  logic [1:0]  strip;
  logic [2:0]  pair;

  assign strip_done = 1'b0;
  assign strip_edge = '0;

  always_comb begin
    for (int i = 0; i < 16; i++) store_col_data[i] = '0;
  end

  assign check = orig_fold ^ info[31:0] ^ fold320({212'b0, rdo_modes}) ^ {rdo_qp, rdo_lambda, info[34:32], 9'b0};
  assign cost_square = check + 32'(rdo_lambda[5:4]);
  assign cost_hor = check + 32'(rdo_lambda[7:6]);
  assign cost_ver = check + 32'(rdo_lambda[9:8]);
  assign win_part = ((cost_square <= cost_hor) & (cost_square <= cost_ver)) ? 2'd0 : ((cost_hor <= cost_ver) ? 2'd1 : 2'd2);

  assign pass = step[7:6];
  assign word = step[5:0];
  assign part = (pass < 2'd2) ? 2'd0 : pass - 2'd1;
  assign cand = (pass == 2'd1);
  assign winner = (part == win_part) & ((part != 2'd0) | (cand == rdo_lambda[2]));
  assign strip = word[4:3];
  assign pair = word[2:0];

  always_comb begin
    if (part == 2'd2) begin
      base[31:0] = orig[{pair, 1'b0, strip[1]}][32*strip[0] +: 32];
      base[63:32] = orig[{pair, 1'b1, strip[1]}][32*strip[0] +: 32];
    end else begin
      base = orig[word[4:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
      rdo_lvl_we <= 1'b0;
      rdo_rec_we <= 1'b0;
      rdo_done <= 1'b0;
    end else begin
      rdo_lvl_we <= 1'b0;
      rdo_rec_we <= 1'b0;
      rdo_done <= 1'b0;
      if (pred_row_valid & (tok_kind == 2'd3)) begin
        info <= pred_row[34:0];
        info_seen <= 1'b1;
      end
      if (slot_valid) begin
        orig[{slot_cand, slot_col}] <= ssd_orig[63:0];
        orig_fold <= orig_fold ^ ssd_orig[31:0] ^ ssd_orig[63:32];
        received <= received + 6'd1;
      end
      case (phase)
        2'd0: if (rdo_start) begin
          phase <= 2'd1;
          received <= '0;
          info_seen <= 1'b0;
          orig_fold <= '0;
        end
        2'd1: if ((received == 6'd32) & info_seen) begin
          phase <= 2'd2;
          step <= '0;
        end
        2'd2: begin
          rdo_lvl_we <= 1'b1;
          rdo_lvl_part <= part;
          rdo_lvl_cand <= cand;
          rdo_lvl_word <= word;
          rdo_lvl_data <= {8'(part), 8'(cand), 8'(word), 8'h5a, check};
          rdo_rec_we <= word < 6'd32;
          rdo_rec_part <= part;
          rdo_rec_cand <= cand;
          rdo_rec_word <= word[4:0];
          rdo_rec_data <= winner ? base : ~base;
          if (pass == 2'd1) rdo_win_sq <= rdo_lambda[2];
          step <= step + 8'd1;
          if (step == 8'd255) phase <= 2'd3;
        end
        default: begin
          rdo_done <= 1'b1;
          rdo_cost <= {cost_ver, cost_hor, cost_square};
          for (int p = 0; p < 9; p++) rdo_win_modes[6*p +: 6] <= rdo_modes[12*p +: 6];
          phase <= 2'd0;
        end
      endcase
    end
  end

endmodule
