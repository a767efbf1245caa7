module imd_pred_lane #(
  parameter int LANES = 8,
  parameter int INDEX = 0
) (
  input  logic             clk,

  // line issue, broadcast by the array
  input  logic             issue,
  input  logic [5:0]       mode,
  input  logic [3:0]       slot,
  input  logic [1:0]       row,

  // original words of the CU
  input  logic             load_valid,
  input  logic [4:0]       load_word,
  input  logic [63:0]      load_data,

  // steps of the issued line, one cycle after the issue
  input  logic [47:0]      main_steps,
  input  logic [191:0]     cross_steps,

  // references and parameters of the nine units
  input  logic [391:0]     square_ref,
  input  logic [3*136-1:0] row_ref,
  input  logic [3*136-1:0] column_ref,
  input  logic [9*8-1:0]   unit_dc,
  input  logic [9*16-1:0]  unit_plane_base,
  input  logic [9*13-1:0]  unit_plane_b,
  input  logic [9*13-1:0]  unit_plane_c,
  input  logic [9*10-1:0]  unit_bilinear_t,

  // block SATD, from fifteen to eighteen cycles after the issue of the block's last line
  output logic [15:0]      satd
);

  import imd_srch_pkg::*;

  localparam int START = job_start(LANES, INDEX);
  localparam int COUNT = job_count(LANES, INDEX);
  localparam int FIRST_POSITION = first_position(LANES, INDEX);
  localparam int POSITIONS = positions(LANES, INDEX);
  localparam int POSITION_BITS = (POSITIONS > 2) ? 2 : 1;

  // units that this lane's jobs can reach
  function automatic logic [8:0] reachable();
    logic [8:0] units = '0;
    for (int j = 0; j < COUNT; j++)
      units[job_unit(LANES, INDEX, 4'(j))] = 1'b1;
    return units;
  endfunction

  localparam logic [8:0] REACH = reachable();

  // job of the slot
  logic [5:0] job;
  logic [3:0] position;
  logic [1:0] part;
  logic [3:0] block_x;
  logic [3:0] block_y;
  logic [3:0] unit_x;
  logic [3:0] unit_y;
  logic column;
  logic active;

  assign job = 6'(START) + 6'(slot);
  assign position = 4'(job / 6'd3);
  assign part = 2'(job % 6'd3);
  assign block_x = {position[1:0], 2'd0};
  assign block_y = {position[3:2], 2'd0};
  assign unit_x = (part == 2'd2) ? 4'd0 : block_x;
  assign unit_y = (part == 2'd1) ? 4'd0 : block_y;
  assign column = column_line(mode);
  assign active = issue && (slot < 4'(COUNT));

  // line registers ahead of the predictor
  logic [5:0] line_mode;
  logic line_column;
  logic [3:0] line_index;
  logic [3:0] line_first;
  logic [3:0] line_unit;
  logic [POSITION_BITS-1:0] line_position;
  logic [1:0] line_row;
  logic line_active;

  always_ff @(posedge clk) begin
    if (issue) begin
      line_mode <= mode;
      line_column <= column;
      line_index <= (column ? unit_x : unit_y) + {2'd0, row};
      line_first <= column ? unit_y : unit_x;
      line_unit <= job_unit(LANES, INDEX, slot);
      line_position <= POSITION_BITS'(position - 4'(FIRST_POSITION));
      line_row <= row;
    end
  end

  always_ff @(posedge clk) begin
    line_active <= active;
  end

  logic [31:0] pred;

  imd_srch_pred #(.REACH(REACH)) u_pred (
    .clk,
    .mode(line_mode),
    .column(line_column),
    .line(line_index),
    .first(line_first),
    .unit(line_unit),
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
    .pred
  );

  // originals of the lane's positions, [position][row][column]
  logic [7:0] original [POSITIONS][4][4];

  for (genvar p = 0; p < POSITIONS; p++) begin : g_original
    localparam int BX = (FIRST_POSITION + p) % 4;
    localparam int BY = (FIRST_POSITION + p) / 4;
    always_ff @(posedge clk) begin
      if (load_valid && load_word[4:3] == 2'(BY) && load_word[0] == 1'(BX / 2)) begin
        for (int k = 0; k < 4; k++)
          original[p][load_word[2:1]][k] <= load_data[8*(4*(BX%2)+k) +: 8];
      end
    end
  end

  // line control follows the predictor's five stages
  logic [POSITION_BITS-1:0] position_d [5];
  logic [1:0] row_d [5];
  logic column_d [5];
  logic active_d [5];

  always_ff @(posedge clk) begin
    position_d[0] <= line_position;
    row_d[0] <= line_row;
    column_d[0] <= line_column;
    active_d[0] <= line_active;
    for (int k = 1; k < 5; k++) begin
      position_d[k] <= position_d[k-1];
      row_d[k] <= row_d[k-1];
      column_d[k] <= column_d[k-1];
      active_d[k] <= active_d[k-1];
    end
  end

  // original samples of the line, chosen a cycle ahead of the prediction
  logic [7:0] source [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      source[k] <= column_d[3] ? original[position_d[3]][k][row_d[3]]
                               : original[position_d[3]][row_d[3]][k];
    end
  end

  // residual and row transform; a column line gives the transposed block, whose SATD is the same
  logic signed [8:0] residual [4];
  logic signed [10:0] transform [4];

  always_comb begin
    for (int k = 0; k < 4; k++)
      residual[k] = $signed({1'b0, source[k]}) - $signed({1'b0, pred[8*k +: 8]});
    transform[0] = 11'(residual[0] + residual[1]) + 11'(residual[2] + residual[3]);
    transform[1] = 11'(residual[0] + residual[1]) - 11'(residual[2] + residual[3]);
    transform[2] = 11'(residual[0] - residual[1]) - 11'(residual[2] - residual[3]);
    transform[3] = 11'(residual[0] - residual[1]) + 11'(residual[2] - residual[3]);
  end

  // the transpose store takes the rows of one block while the columns of the block before
  // leave, shifting up for one block and left for the next
  logic signed [10:0] store [4][4];
  logic [1:0] phase_count;
  logic across;

  always_ff @(posedge clk) begin
    phase_count <= active_d[4] ? row_d[4] + 2'd1 : phase_count + 2'd1;
    if ((active_d[4] ? row_d[4] : phase_count) == 2'd3)
      across <= !across;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (across)
          store[i][j] <= (j == 3) ? transform[i] : store[i][j+1];
        else
          store[i][j] <= (i == 3) ? transform[j] : store[i+1][j];
      end
    end
  end

  // column transform and magnitudes of one column a cycle, over three registered steps
  logic signed [11:0] sum01;
  logic signed [11:0] difference01;
  logic signed [11:0] sum23;
  logic signed [11:0] difference23;
  logic signed [12:0] coefficient [4];
  logic [12:0] magnitude [4];
  logic column_first [2];
  logic [14:0] column_sum;
  logic block_first;

  // both ways out of the store are summed and the direction selects after the adders,
  // since it fans out to the whole store
  always_ff @(posedge clk) begin
    sum01 <= across ? 12'(store[0][0]) + 12'(store[1][0]) : 12'(store[0][0]) + 12'(store[0][1]);
    difference01 <= across ? 12'(store[0][0]) - 12'(store[1][0]) : 12'(store[0][0]) - 12'(store[0][1]);
    sum23 <= across ? 12'(store[2][0]) + 12'(store[3][0]) : 12'(store[0][2]) + 12'(store[0][3]);
    difference23 <= across ? 12'(store[2][0]) - 12'(store[3][0]) : 12'(store[0][2]) - 12'(store[0][3]);
    column_first[0] <= (phase_count == 2'd0);
  end

  always_comb begin
    coefficient[0] = 13'(sum01) + 13'(sum23);
    coefficient[1] = 13'(sum01) - 13'(sum23);
    coefficient[2] = 13'(difference01) - 13'(difference23);
    coefficient[3] = 13'(difference01) + 13'(difference23);
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++)
      magnitude[u] <= 13'(coefficient[u] < 0 ? -coefficient[u] : coefficient[u]);
    column_first[1] <= column_first[0];
  end

  always_ff @(posedge clk) begin
    logic [14:0] sum;
    sum = '0;
    for (int u = 0; u < 4; u++)
      sum = sum + 15'(magnitude[u]);
    column_sum <= sum;
    block_first <= column_first[1];
  end

  // the block sum is held for the four cycles in which the search reads it
  logic [15:0] block_sum;

  always_ff @(posedge clk) begin
    block_sum <= (block_first ? 16'd0 : block_sum) + 16'(column_sum);
    if (block_first)
      satd <= block_sum;
  end

endmodule
