module imd_rdo_fwd4 (
  input  logic               clk,
  input  logic [15:0]        load,
  input  logic [15:0]        advance,
  input  logic [15:0]        vertical,
  input  logic [15:0]        vertical_round,
  input  logic signed [17:0] x [4][16],
  output logic signed [15:0] group [16],
  output logic signed [15:0] corner [16]
);

  // 4-point forward transform across the four vectors at every position,
  // shifted by 9 for a vertical strip and by 7 for a horizontal one
  logic signed [18:0] even0 [16];
  logic signed [18:0] even1 [16];
  logic signed [18:0] odd0 [16];
  logic signed [18:0] odd1 [16];
  logic signed [25:0] sum [4][16];
  logic signed [25:0] round [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      round[j] = vertical_round[j] ? 26'sd256 : 26'sd64;
      even0[j] = 19'(x[0][j]) + 19'(x[3][j]);
      even1[j] = 19'(x[1][j]) + 19'(x[2][j]);
      odd0[j] = 19'(x[0][j]) - 19'(x[3][j]);
      odd1[j] = 19'(x[1][j]) - 19'(x[2][j]);
      sum[0][j] = (even0[j] <<< 5) + (even1[j] <<< 5) + round[j];
      sum[1][j] = (odd0[j] <<< 5) + (odd0[j] <<< 3) + (odd0[j] <<< 1) + (odd1[j] <<< 4) + odd1[j] + round[j];
      sum[2][j] = (even0[j] <<< 5) - (even1[j] <<< 5) + round[j];
      sum[3][j] = (odd0[j] <<< 4) + odd0[j] - (odd1[j] <<< 5) - (odd1[j] <<< 3) - (odd1[j] <<< 1) + round[j];
    end
  end

  // coefficients are stored in quantizer slot order, so that the slot
  // select sits on the write side. The three groups of four words outside
  // the 4x4 corner advance one place a slot, and the corner leaves
  // unregistered for the secondary transform. A horizontal strip's word w
  // is row w / 4, and a vertical strip's group g covers columns 4g + 4 to
  // 4g + 7. The direction selects the shift and the position together.
  function automatic int hor_word(input int slot);
    hor_word = slot + slot / 3 + 1;
  endfunction

  logic signed [15:0] queue [3][16];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (load[n]) begin
        for (int g = 0; g < 3; g++) begin
          queue[g][n] <= vertical[n] ? 16'(sum[n % 4][4 + 4 * g + n / 4] >>> 9)
                                     : 16'(sum[hor_word(4 * g + n / 4) / 4][4 * (hor_word(4 * g + n / 4) % 4) + n % 4] >>> 7);
        end
      end else if (advance[n]) begin
        queue[0][n] <= queue[1][n];
        queue[1][n] <= queue[2][n];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 16; n++) group[n] = queue[0][n];
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) corner[4 * r + c] = vertical[4 * r + c] ? 16'(sum[c][r] >>> 9) : 16'(sum[r][c] >>> 7);
    end
  end

endmodule
