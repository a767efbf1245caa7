module imd_pred_array #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,

  // references are final, and later the parameters of the nine units
  input  logic                start,
  input  logic                params_ready,

  // original words of the CU
  input  logic                load_valid,
  input  logic [4:0]          load_word,
  input  logic [63:0]         load_data,

  // references and parameters of the nine units
  input  logic [391:0]        square_ref,
  input  logic [3*136-1:0]    row_ref,
  input  logic [3*136-1:0]    column_ref,
  input  logic [9*8-1:0]      unit_dc,
  input  logic [9*16-1:0]     unit_plane_base,
  input  logic [9*13-1:0]     unit_plane_b,
  input  logic [9*13-1:0]     unit_plane_c,
  input  logic [9*10-1:0]     unit_bilinear_t,

  // one SATD per lane for each slot
  output logic                result_valid,
  output logic [3:0]          result_slot,
  output logic [5:0]          result_mode,
  output logic [16*LANES-1:0] result_satd
);

  import imd_srch_pkg::*;

  localparam int SLOTS = slots(LANES);
  localparam int DELAY = 15;

  // Modes run from 3 to 32 and then 0 to 2, so that the parameters of DC, plane and bilinear
  // can be computed one unit after the other while the angular modes run.
  logic running;
  logic advance;
  logic [5:0] mode;
  logic [3:0] slot;
  logic [1:0] row;
  logic last_line;

  assign advance = running && (mode >= 6'd3 || params_ready);
  assign last_line = (mode == 6'd2) && (slot == 4'(SLOTS - 1)) && (row == 2'd3);

  always_ff @(posedge clk) begin
    if (rst)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
    else if (advance && last_line)
      running <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mode <= 6'd3;
      slot <= '0;
      row <= '0;
    end else if (advance) begin
      row <= row + 2'd1;
      if (row == 2'd3) begin
        if (slot == 4'(SLOTS - 1)) begin
          slot <= '0;
          mode <= (mode == 6'd32) ? 6'd0 : mode + 6'd1;
        end else begin
          slot <= slot + 4'd1;
        end
      end
    end
  end

  // steps of every mode for k = 1 to 16, along the line's main axis and across it
  function automatic logic [33*192-1:0] step_table(input logic main);
    logic [33*192-1:0] table_out = '0;
    for (int m = 3; m < 33; m++) begin
      for (int k = 0; k < 16; k++) begin
        if (main == column_line(6'(m)))
          table_out[192*m + 12*k +: 12] = angle_step(mult_y(m), shift_y(m), 5'(k + 1));
        else
          table_out[192*m + 12*k +: 12] = angle_step(mult_x(m), shift_x(m), 5'(k + 1));
      end
    end
    return table_out;
  endfunction

  localparam logic [33*192-1:0] MAIN_TABLE = step_table(1'b1);
  localparam logic [33*192-1:0] CROSS_TABLE = step_table(1'b0);

  // Registered with the lanes' line registers, so that they follow the issued line. A lane's
  // line is 4b + row, so only the main steps of the issued row go out, one per block row b.
  logic [191:0] mode_main;
  logic [47:0] main_steps;
  logic [191:0] cross_steps;

  always_comb begin
    mode_main = '0;
    for (int m = 3; m < 33; m++) begin
      if (mode == 6'(m))
        mode_main = MAIN_TABLE[192*m +: 192];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      cross_steps <= '0;
      for (int m = 3; m < 33; m++) begin
        if (mode == 6'(m))
          cross_steps <= CROSS_TABLE[192*m +: 192];
      end
      for (int b = 0; b < 4; b++)
        main_steps[12*b +: 12] <= mode_main[12*(4*b + row) +: 12];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    imd_pred_lane #(.LANES(LANES), .INDEX(l)) u_lane (
      .clk,
      .issue(advance),
      .mode,
      .slot,
      .row,
      .load_valid,
      .load_word,
      .load_data,
      .main_steps,
      .cross_steps,
      .square_ref,
      .row_ref,
      .column_ref,
      .unit_dc,
      .unit_plane_base,
      .unit_plane_b,
      .unit_plane_c,
      .unit_bilinear_t,
      .satd(result_satd[16*l +: 16])
    );
  end

  // slot tags follow the lanes' pipeline
  logic tag_valid [DELAY];
  logic [3:0] tag_slot [DELAY];
  logic [5:0] tag_mode [DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < DELAY; k++)
        tag_valid[k] <= 1'b0;
    end else begin
      tag_valid[0] <= advance && (row == 2'd3);
      for (int k = 1; k < DELAY; k++)
        tag_valid[k] <= tag_valid[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && row == 2'd3) begin
      tag_slot[0] <= slot;
      tag_mode[0] <= mode;
    end
    for (int k = 1; k < DELAY; k++) begin
      if (tag_valid[k-1]) begin
        tag_slot[k] <= tag_slot[k-1];
        tag_mode[k] <= tag_mode[k-1];
      end
    end
  end

  assign result_valid = tag_valid[DELAY-1];
  assign result_slot = tag_slot[DELAY-1];
  assign result_mode = tag_mode[DELAY-1];

endmodule
