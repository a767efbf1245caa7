module srch_pred_top (
  input  logic             clk,
  input  logic             rst,
  input  logic             search_start,
  input  logic             refs_ready,
  input  logic             left_avail,
  input  logic             above_avail,
  input  logic [391:0]     square_ref,
  input  logic [3*136-1:0] row_ref,
  input  logic [3*136-1:0] column_ref,
  output logic             params_ready,
  input  logic [5:0]       mode,
  input  logic             column,
  input  logic [3:0]       line,
  input  logic [3:0]       first,
  input  logic [3:0]       unit,
  input  logic [47:0]      main_steps,
  input  logic [191:0]     cross_steps,
  output logic [31:0]      pred
);

  logic [9*8-1:0] unit_dc;
  logic [9*16-1:0] unit_plane_base;
  logic [9*13-1:0] unit_plane_b;
  logic [9*13-1:0] unit_plane_c;
  logic [9*10-1:0] unit_bilinear_t;

  imd_srch_params u_params (.*);

  imd_srch_pred u_pred (.*);

endmodule
