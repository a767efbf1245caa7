module imd_rdo_inv4 (
  input  logic               clk,
  input  logic               en,
  input  logic               second,
  input  logic signed [15:0] x [4][16],
  output logic signed [15:0] y [4][16]
);

  // 4-point inverse transform across the four vectors, at every position;
  // second: shift 12 and clip to 9 bits, else shift 5 and clip to 16 bits
  localparam int T4 [4][4] = '{
    '{32, 32, 32, 32},
    '{42, 17, -17, -42},
    '{32, -32, -32, 32},
    '{17, -42, 42, -17}
  };

  function automatic logic signed [25:0] mulc(input logic signed [15:0] v, input int c);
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

  logic signed [25:0] scaled [4][16];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 16; j++) begin
        logic signed [25:0] sum;
        sum = second ? 26'sd2048 : 26'sd16;
        for (int u = 0; u < 4; u++) sum = sum + mulc(x[u][j], T4[u][k]);
        scaled[k][j] = second ? (sum >>> 12) : (sum >>> 5);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 16; j++) begin
          if (second) begin
            if (scaled[k][j] > 26'sd255) y[k][j] <= 16'sd255;
            else if (scaled[k][j] < -26'sd256) y[k][j] <= -16'sd256;
            else y[k][j] <= 16'(scaled[k][j]);
          end else begin
            if (scaled[k][j] > 26'sd32767) y[k][j] <= 16'sd32767;
            else if (scaled[k][j] < -26'sd32768) y[k][j] <= -16'sd32768;
            else y[k][j] <= 16'(scaled[k][j]);
          end
        end
      end
    end
  end

endmodule
