module search_top #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          search_start,
  input  logic [1:0]    search_slot,
  input  logic [31:0]   search_desc,
  output logic          srch_ram_req,
  output logic [6:0]    srch_ram_addr,
  input  logic          srch_ram_gnt,
  input  logic          srch_ram_rvalid,
  input  logic [63:0]   srch_ram_rdata,
  output logic          line_rd_req,
  output logic [7:0]    line_rd_col,
  input  logic          line_rd_gnt,
  input  logic          line_rd_valid,
  input  logic [127:0]  line_rd_data,
  output logic          search_done,
  output logic [107:0]  search_modes,
  output logic [263:0]  search_above
);

  logic load_valid;
  logic [4:0] load_word;
  logic [63:0] load_data;
  logic refs_ready;
  logic [391:0] square_ref;
  logic [3*136-1:0] row_ref;
  logic [3*136-1:0] column_ref;
  logic params_ready;
  logic [9*8-1:0] unit_dc;
  logic [9*16-1:0] unit_plane_base;
  logic [9*13-1:0] unit_plane_b;
  logic [9*13-1:0] unit_plane_c;
  logic [9*10-1:0] unit_bilinear_t;
  logic result_valid;
  logic [3:0] result_slot;
  logic [5:0] result_mode;
  logic [16*LANES-1:0] result_satd;

  imd_ref_builder u_ref_builder (.*);

  imd_pred_array #(.LANES(LANES)) u_pred_array (
    .clk, .rst, .start(refs_ready), .params_ready,
    .load_valid, .load_word, .load_data,
    .square_ref, .row_ref, .column_ref, .unit_dc, .unit_plane_base, .unit_plane_b, .unit_plane_c,
    .unit_bilinear_t,
    .result_valid, .result_slot, .result_mode, .result_satd
  );

  imd_satd_search #(.LANES(LANES)) u_satd_search (
    .clk, .rst,
    .result_valid, .result_slot, .result_mode, .result_satd,
    .search_done, .search_modes
  );

endmodule
