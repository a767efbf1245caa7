module rdo_top (
  input  logic         clk,
  input  logic         rst,
  input  logic         rdo_start,
  input  logic [1:0]   rdo_slot,
  input  logic [5:0]   rdo_qp,
  input  logic [13:0]  rdo_lambda,
  input  logic [2:0]   rdo_avail,
  input  logic [263:0] rdo_above,
  input  logic [127:0] rdo_left,
  input  logic [107:0] rdo_modes,
  output logic         rdo_ram_req,
  output logic [6:0]   rdo_ram_addr,
  input  logic         rdo_ram_gnt,
  input  logic         rdo_ram_rvalid,
  input  logic [63:0]  rdo_ram_rdata,
  output logic         rdo_lvl_we,
  output logic [1:0]   rdo_lvl_part,
  output logic         rdo_lvl_cand,
  output logic [5:0]   rdo_lvl_word,
  output logic [63:0]  rdo_lvl_data,
  output logic         rdo_rec_we,
  output logic [1:0]   rdo_rec_part,
  output logic         rdo_rec_cand,
  output logic [4:0]   rdo_rec_word,
  output logic [63:0]  rdo_rec_data,
  output logic         rdo_done,
  output logic [95:0]  rdo_cost,
  output logic [53:0]  rdo_win_modes,
  output logic         rdo_win_sq,
  output logic         rdo_turn_valid,
  output logic [7:0]   rdo_turn
);

  logic [4:0]         orig_rows;
  logic               strip_done;
  logic [127:0]       strip_edge;
  logic               lead_valid;
  logic [1:0]         lead_kind;
  logic [1:0]         lead_shape;
  logic [3:0]         lead_index;
  logic               early_valid;
  logic [1:0]         early_kind;
  logic [1:0]         early_shape;
  logic [1:0]         early_strip;
  logic [3:0]         early_index;
  logic               pred_row_valid;
  logic [1:0]         tok_kind;
  logic [1:0]         tok_shape;
  logic [1:0]         tok_strip;
  logic               tok_cand;
  logic [3:0]         tok_index;
  logic [1:0]         tok_sec;
  logic [127:0]       pred_row;
  logic               store_row_we;
  logic [3:0]         store_row_index;
  logic signed [15:0] store_row_data [16];
  logic [3:0]         store_col_index;
  logic signed [15:0] store_col_data [16];
  logic [127:0]       ssd_orig;
  logic               slot_valid;
  logic [1:0]         slot_kind;
  logic [1:0]         slot_shape;
  logic               slot_cand;
  logic [3:0]         slot_col;
  logic               slot_last;
  logic [1:0]         slot_sec;
  logic [1:0]         slot_group;
  logic [15:0]        slot_mask;
  logic signed [15:0] slot_level [16];
  logic [13:0]        cand_bits [2];

  imd_pred_rdo u_pred_rdo (.*);
  imd_fwd_xq u_fwd_xq (.*);
  imd_inv_rec u_inv_rec (.*);

endmodule
