module pred_row_top (
  input  logic          clk,
  input  logic          en,
  input  logic [5:0]    narrow_mode,
  input  logic          narrow_column,
  input  logic [3:0]    narrow_line,
  input  logic [3:0]    narrow_first,
  input  logic [1:0]    narrow_shape,
  input  logic [519:0]  narrow_ref,
  input  logic [9:0]    narrow_bilinear_t,
  input  logic [7:0]    narrow_dc,
  input  logic [12:0]   narrow_plane_a,
  input  logic [12:0]   narrow_plane_b,
  input  logic [12:0]   narrow_plane_c,
  output logic [31:0]   narrow_pred,
  input  logic [5:0]    wide_mode,
  input  logic          wide_column,
  input  logic [3:0]    wide_line,
  input  logic [3:0]    wide_first,
  input  logic [1:0]    wide_shape,
  input  logic [519:0]  wide_ref,
  input  logic [9:0]    wide_bilinear_t,
  input  logic [7:0]    wide_dc,
  input  logic [12:0]   wide_plane_a,
  input  logic [12:0]   wide_plane_b,
  input  logic [12:0]   wide_plane_c,
  output logic [127:0]  wide_pred,
  input  logic [519:0]  params_ref,
  input  logic [1:0]    params_shape,
  input  logic          params_avail_left,
  input  logic          params_avail_above,
  output logic [9:0]    params_bilinear_t,
  output logic [7:0]    params_dc,
  output logic [12:0]   params_plane_a,
  output logic [12:0]   params_plane_b,
  output logic [12:0]   params_plane_c
);

  imd_pred_row #(.N(4)) u_narrow (
    .clk, .en,
    .mode(narrow_mode), .column(narrow_column), .line(narrow_line), .first(narrow_first),
    .shape(narrow_shape), .ref_line(narrow_ref), .bilinear_t(narrow_bilinear_t), .dc(narrow_dc),
    .plane_a(narrow_plane_a), .plane_b(narrow_plane_b), .plane_c(narrow_plane_c), .pred(narrow_pred)
  );

  imd_pred_row #(.N(16)) u_wide (
    .clk, .en,
    .mode(wide_mode), .column(wide_column), .line(wide_line), .first(wide_first),
    .shape(wide_shape), .ref_line(wide_ref), .bilinear_t(wide_bilinear_t), .dc(wide_dc),
    .plane_a(wide_plane_a), .plane_b(wide_plane_b), .plane_c(wide_plane_c), .pred(wide_pred)
  );

  imd_pred_params u_params (
    .clk, .en,
    .ref_line(params_ref), .shape(params_shape), .avail_left(params_avail_left),
    .avail_above(params_avail_above), .bilinear_t(params_bilinear_t), .dc(params_dc),
    .plane_a(params_plane_a), .plane_b(params_plane_b), .plane_c(params_plane_c)
  );

endmodule
