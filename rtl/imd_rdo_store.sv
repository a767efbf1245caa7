module imd_rdo_store (
  input  logic               clk,

  // row write, column write with a row mask, and the 4x4 corner
  input  logic               row_we,
  input  logic [3:0]         row_index,
  input  logic signed [15:0] row_data [16],
  input  logic               col_we,
  input  logic [3:0]         col_index,
  input  logic [15:0]        col_mask,
  input  logic signed [15:0] col_data [16],
  input  logic               corner_we,
  input  logic signed [15:0] corner_data [16],

  // reads
  input  logic [3:0]         rd_row_index,
  output logic signed [15:0] rd_row [16],
  input  logic [3:0]         rd_col_index,
  output logic signed [15:0] rd_col [16]
);

  logic signed [15:0] entry [16][16];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        if (row_we && row_index == 4'(r)) entry[r][c] <= row_data[c];
        else if (col_we && col_index == 4'(c) && col_mask[r]) entry[r][c] <= col_data[r];
        else if (corner_we && r < 4 && c < 4) entry[r][c] <= corner_data[4 * r + c];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      rd_row[k] = entry[rd_row_index][k];
      rd_col[k] = entry[k][rd_col_index];
    end
  end

endmodule
