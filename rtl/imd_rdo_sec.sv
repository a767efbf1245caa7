module imd_rdo_sec #(
  parameter bit COLUMNS = 1'b1,
  parameter bit INVERSE = 1'b0
) (
  input  logic               apply,
  input  logic signed [15:0] x [16],
  output logic signed [15:0] y [16]
);

  // one pass of the secondary transform on a 4x4 block, element 4r + c;
  // COLUMNS mixes the rows of each column, else the columns of each row
  localparam int S [4][4] = '{
    '{123, -35, -8, -3},
    '{-32, -120, 30, 10},
    '{14, 25, 123, -22},
    '{8, 13, 19, 126}
  };

  function automatic logic signed [23:0] mulc(input logic signed [15:0] v, input int c);
    logic signed [23:0] acc;
    int mag;
    acc = '0;
    mag = (c < 0) ? -c : c;
    for (int i = 0; i < 7; i++) begin
      if (mag[i]) begin
        if (c < 0) acc = acc - (24'(v) <<< i);
        else acc = acc + (24'(v) <<< i);
      end
    end
    return acc;
  endfunction

  logic signed [23:0] sum [16];
  logic signed [23:0] scaled [16];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        sum[COLUMNS ? 4 * i + j : 4 * j + i] = '0;
        for (int k = 0; k < 4; k++) begin
          if (COLUMNS) sum[4 * i + j] = sum[4 * i + j] + mulc(x[4 * k + j], INVERSE ? S[k][i] : S[i][k]);
          else sum[4 * j + i] = sum[4 * j + i] + mulc(x[4 * j + k], INVERSE ? S[k][i] : S[i][k]);
        end
      end
    end
    for (int n = 0; n < 16; n++) scaled[n] = (sum[n] + 24'sd64) >>> 7;
  end

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      if (!apply) y[n] = x[n];
      else if (scaled[n] > 24'sd32767) y[n] = 16'sd32767;
      else if (scaled[n] < -24'sd32768) y[n] = -16'sd32768;
      else y[n] = 16'(scaled[n]);
    end
  end

endmodule
