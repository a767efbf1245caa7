module imd_rdo_inv4 (
  input  logic               clk,
  input  logic               en,
  input  logic               second,
  input  logic signed [15:0] x [4][16],
  output logic signed [15:0] y [4][16]
);

  // 4-point inverse transform across the four vectors, at every position;
  // second: shift 12 and clip to 9 bits, else shift 5 and clip to 16 bits
  // reduce up to 40 addends to a carry-save pair with 3:2 compressors
  function automatic logic [51:0] compress(input logic [25:0] term [40], input int count);
    logic [25:0] a [40];
    logic [25:0] b [40];
    int n;
    int m;
    a = term;
    n = count;
    for (int level = 0; level < 10; level++) begin
      if (n > 2) begin
        m = 0;
        for (int i = 0; i < 40; i += 3) begin
          if (i + 2 < n) begin
            b[m] = a[i] ^ a[i + 1] ^ a[i + 2];
            b[m + 1] = ((a[i] & a[i + 1]) | (a[i] & a[i + 2]) | (a[i + 1] & a[i + 2])) << 1;
            m = m + 2;
          end else if (i < n) begin
            b[m] = a[i];
            m = m + 1;
            if (i + 1 < n) begin
              b[m] = a[i + 1];
              m = m + 1;
            end
          end
        end
        a = b;
        n = m;
      end
    end
    if (n < 2) a[1] = '0;
    return {a[1], a[0]};
  endfunction

  // sum of value x weight in carry-save form, as shifted terms; a negative
  // weight adds the inverted term and a one
  function automatic logic [51:0] dot(input logic [25:0] value [8], input int weight [8]);
    logic [25:0] term [40];
    int count;
    int ones;
    for (int t = 0; t < 40; t++) term[t] = '0;
    count = 0;
    ones = 0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 7; i++) begin
        if ((((weight[k] < 0) ? -weight[k] : weight[k]) & (1 << i)) != 0) begin
          term[count] = (weight[k] < 0) ? ~(value[k] << i) : value[k] << i;
          count = count + 1;
          if (weight[k] < 0) ones = ones + 1;
        end
      end
    end
    term[count] = 26'(ones);
    return compress(term, count + 1);
  endfunction

  localparam int T4 [4][4] = '{
    '{32, 32, 32, 32},
    '{42, 17, -17, -42},
    '{32, -32, -32, 32},
    '{17, -42, 42, -17}
  };

  logic signed [25:0] scaled [4][16];

  always_comb begin
    logic [25:0] value [8];
    int weight [8];
    logic [51:0] total;
    logic signed [25:0] sum;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 16; j++) begin
        for (int v = 0; v < 8; v++) begin
          value[v] = (v < 4) ? 26'(x[v][j]) : '0;
          weight[v] = (v < 4) ? T4[v][k] : 0;
        end
        value[4] = second ? 26'd2048 : 26'd16;
        weight[4] = 1;
        total = dot(value, weight);
        sum = $signed(total[25:0] + total[51:26]);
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
