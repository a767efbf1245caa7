module imd_rdo_fwd4 (
  input  logic               clk,
  input  logic               en,
  input  logic               shift9,
  input  logic signed [17:0] x [4][16],
  output logic signed [15:0] y [4][16]
);

  // 4-point forward transform across the four vectors, at every position;
  // shift9: shift by 9, else by 7. Each output sums the four inputs
  // directly, without a butterfly in front, to keep the stage short.
  localparam int T4 [4][4] = '{
    '{32, 32, 32, 32},
    '{42, 17, -17, -42},
    '{32, -32, -32, 32},
    '{17, -42, 42, -17}
  };

  function automatic logic signed [25:0] mulc(input logic signed [17:0] v, input int c);
    logic signed [25:0] acc;
    int mag;
    acc = '0;
    mag = (c < 0) ? -c : c;
    for (int i = 0; i < 7; i++) begin
      if (mag[i]) begin
        if (c < 0) acc = acc - (26'(v) <<< i);
        else acc = acc + (26'(v) <<< i);
      end
    end
    return acc;
  endfunction

  logic signed [25:0] sum [4][16];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 16; j++) begin
        sum[k][j] = shift9 ? 26'sd256 : 26'sd64;
        for (int v = 0; v < 4; v++) sum[k][j] = sum[k][j] + mulc(x[v][j], T4[k][v]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 16; j++) y[k][j] <= shift9 ? 16'(sum[k][j] >>> 9) : 16'(sum[k][j] >>> 7);
      end
    end
  end

endmodule
