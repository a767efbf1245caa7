module imd_pred_array #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,
  input  logic                params_ready,
  input  logic                load_valid,
  input  logic [4:0]          load_word,
  input  logic [63:0]         load_data,
  input  logic [391:0]        square_ref,
  input  logic [3*136-1:0]    row_ref,
  input  logic [3*136-1:0]    column_ref,
  input  logic [9*8-1:0]      unit_dc,
  input  logic [9*16-1:0]     unit_plane_base,
  input  logic [9*13-1:0]     unit_plane_b,
  input  logic [9*13-1:0]     unit_plane_c,
  input  logic [9*10-1:0]     unit_bilinear_t,
  output logic                result_valid,
  output logic [3:0]          result_slot,
  output logic [5:0]          result_mode,
  output logic [16*LANES-1:0] result_satd
);

  // stand-in that folds the original words and answers after a fixed time
  localparam int DELAY = 1200 / LANES;

  logic        active;
  logic [15:0] timer;
  logic [31:0] sum;

  assign result_slot = '0;
  assign result_mode = '0;
  assign result_satd = {{(16*LANES-32){1'b0}}, sum};

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      result_valid <= 1'b0;
      sum <= '0;
    end else begin
      result_valid <= 1'b0;
      if (load_valid) sum <= ((load_word == 5'd0) ? 32'd0 : sum) ^ load_data[31:0] ^ load_data[63:32];
      if (start) begin
        active <= 1'b1;
        timer <= '0;
      end else if (active) begin
        timer <= timer + 16'd1;
        if (timer == 16'(DELAY)) begin
          active <= 1'b0;
          result_valid <= 1'b1;
        end
      end
    end
  end

endmodule
