module imd_pred_rdo (
  input  logic         clk,
  input  logic         rst,
  input  logic         rdo_start,
  input  logic [2:0]   rdo_avail,
  input  logic [263:0] rdo_above,
  input  logic [127:0] rdo_left,
  input  logic [107:0] rdo_modes,
  input  logic [4:0]   orig_rows,
  input  logic         strip_done,
  input  logic [127:0] strip_edge,
  output logic         lead_valid,
  output logic [1:0]   lead_kind,
  output logic [1:0]   lead_shape,
  output logic [3:0]   lead_index,
  output logic         early_valid,
  output logic [1:0]   early_kind,
  output logic [1:0]   early_shape,
  output logic [1:0]   early_strip,
  output logic [3:0]   early_index,
  output logic         pred_row_valid,
  output logic [1:0]   tok_kind,
  output logic [1:0]   tok_shape,
  output logic [1:0]   tok_strip,
  output logic         tok_cand,
  output logic [3:0]   tok_index,
  output logic [1:0]   tok_sec,
  output logic [127:0] pred_row,
  output logic         rdo_turn_valid,
  output logic [7:0]   rdo_turn
);

  `include "ctrl_fold.svh"

  // stand-in with one token with a fold of the references, then six turnarounds
  logic        active;
  logic [7:0]  timer;

  assign lead_valid = 1'b0;
  assign lead_kind = '0;
  assign lead_shape = '0;
  assign lead_index = '0;
  assign early_valid = 1'b0;
  assign early_kind = '0;
  assign early_shape = '0;
  assign early_strip = '0;
  assign early_index = '0;
  assign tok_shape = '0;
  assign tok_strip = '0;
  assign tok_cand = 1'b0;
  assign tok_index = '0;
  assign tok_sec = '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      pred_row_valid <= 1'b0;
      rdo_turn_valid <= 1'b0;
    end else begin
      pred_row_valid <= rdo_start;
      tok_kind <= 2'd3;
      pred_row <= {93'b0, rdo_avail, (rdo_avail[0] ? fold320({192'b0, rdo_left}) : 32'd0) ^ fold320({56'b0, rdo_above})};
      rdo_turn_valid <= 1'b0;
      if (rdo_start) begin
        active <= 1'b1;
        timer <= '0;
      end else if (active) begin
        timer <= timer + 8'd1;
        if (timer >= 8'd100 && timer < 8'd106) begin
          rdo_turn_valid <= 1'b1;
          rdo_turn <= {2'b0, rdo_modes[5:0]} + timer - 8'd99;
        end
        if (timer == 8'd106) active <= 1'b0;
      end
    end
  end

endmodule
