module imd_rdo_inv16 (
  input  logic               clk,
  input  logic               en,
  input  logic               second,
  input  logic               late,
  input  logic signed [15:0] x [16],
  input  logic signed [15:0] x_late [4],
  output logic signed [15:0] y [16]
);

  // with late set, rows 0 to 3 are taken from x_late one cycle after the
  // others; second: shift 12 and clip to 9 bits, else shift 5 and clip to
  // 16 bits
  localparam int T16 [16][8] = '{
    '{32, 32, 32, 32, 32, 32, 32, 32},
    '{45, 43, 40, 35, 29, 21, 13, 4},
    '{44, 38, 25, 9, -9, -25, -38, -44},
    '{43, 29, 4, -21, -40, -45, -35, -13},
    '{42, 17, -17, -42, -42, -17, 17, 42},
    '{40, 4, -35, -43, -13, 29, 45, 21},
    '{38, -9, -44, -25, 25, 44, 9, -38},
    '{35, -21, -43, 4, 45, 13, -40, -29},
    '{32, -32, -32, 32, 32, -32, -32, 32},
    '{29, -40, -13, 45, -4, -43, 21, 35},
    '{25, -44, 9, 38, -38, -9, 44, -25},
    '{21, -45, 29, 13, -43, 35, 4, -40},
    '{17, -42, 42, -17, -17, 42, -42, 17},
    '{13, -35, 45, -40, 21, 4, -29, 43},
    '{9, -25, 38, -44, 44, -38, 25, -9},
    '{4, -13, 21, -29, 35, -40, 43, -45}
  };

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

  // rows 4 to 15
  logic [51:0] odd_part [8];
  logic [51:0] eo_part [4];
  logic [51:0] eeo [2];
  logic [51:0] eee_part [2];

  always_comb begin
    logic [25:0] value [8];
    int weight [8];
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        value[j] = (j < 6) ? 26'(x[5 + 2 * j]) : '0;
        weight[j] = (j < 6) ? T16[5 + 2 * j][k] : 0;
      end
      odd_part[k] = dot(value, weight);
    end
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 8; j++) begin
        value[j] = (j < 3) ? 26'(x[6 + 4 * j]) : '0;
        weight[j] = (j < 3) ? T16[6 + 4 * j][k] : 0;
      end
      eo_part[k] = dot(value, weight);
    end
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 8; j++) begin
        value[j] = (j < 2) ? 26'(x[4 + 8 * j]) : '0;
        weight[j] = (j < 2) ? T16[4 + 8 * j][k] : 0;
      end
      eeo[k] = dot(value, weight);
      for (int j = 0; j < 8; j++) begin
        value[j] = (j == 0) ? 26'(x[8]) : '0;
        weight[j] = (j == 0) ? T16[8][k] : 0;
      end
      eee_part[k] = dot(value, weight);
    end
  end

  logic [51:0]        odd_part_q [8];
  logic [51:0]        eo_part_q [4];
  logic [51:0]        eeo_q [2];
  logic [51:0]        eee_part_q [2];
  logic signed [15:0] head_q [4];
  logic               late_q;
  logic               second_q1;

  always_ff @(posedge clk) begin
    if (en) begin
      odd_part_q <= odd_part;
      eo_part_q <= eo_part;
      eeo_q <= eeo;
      eee_part_q <= eee_part;
      for (int u = 0; u < 4; u++) head_q[u] <= x[u];
      late_q <= late;
      second_q1 <= second;
    end
  end

  // rows 0 to 3 and the even tree, in carry-save form
  logic signed [15:0] head [4];
  logic [51:0]        odd [8];
  logic [51:0]        even [8];

  always_comb begin
    logic [25:0] value [8];
    int weight [8];
    logic [1:0] k4;
    logic       k2;
    for (int u = 0; u < 4; u++) head[u] = late_q ? x_late[u] : head_q[u];
    for (int k = 0; k < 8; k++) begin
      value = '{odd_part_q[k][25:0], odd_part_q[k][51:26], 26'(head[1]), 26'(head[3]), '0, '0, '0, '0};
      weight = '{1, 1, T16[1][k], T16[3][k], 0, 0, 0, 0};
      odd[k] = dot(value, weight);
    end
    for (int n = 0; n < 8; n++) begin
      k4 = 2'((n < 4) ? n : 7 - n);
      k2 = k4[1] ^ k4[0];
      value = '{eee_part_q[k2][25:0], eee_part_q[k2][51:26], 26'(head[0]), eeo_q[k2][25:0], eeo_q[k2][51:26],
                eo_part_q[k4][25:0], eo_part_q[k4][51:26], 26'(head[2])};
      weight = '{1, 1, T16[0][0], k4[1] ? -1 : 1, k4[1] ? -1 : 1, (n >= 4) ? -1 : 1, (n >= 4) ? -1 : 1,
                 (n >= 4) ? -T16[2][{1'b0, k4}] : T16[2][{1'b0, k4}]};
      even[n] = dot(value, weight);
    end
  end

  logic [51:0] odd_q [8];
  logic [51:0] even_q [8];
  logic        second_q2;

  always_ff @(posedge clk) begin
    if (en) begin
      odd_q <= odd;
      even_q <= even;
      second_q2 <= second_q1;
    end
  end

  // output butterfly, rounding and clipping
  logic signed [25:0] sum [16];
  logic signed [25:0] scaled [16];

  always_comb begin
    logic [25:0] value [8];
    int weight [8];
    logic [51:0] total;
    for (int n = 0; n < 16; n++) begin
      value = '{even_q[(n < 8) ? n : 15 - n][25:0], even_q[(n < 8) ? n : 15 - n][51:26],
                odd_q[(n < 8) ? n : 15 - n][25:0], odd_q[(n < 8) ? n : 15 - n][51:26],
                second_q2 ? 26'd2048 : 26'd16, '0, '0, '0};
      weight = '{1, 1, (n >= 8) ? -1 : 1, (n >= 8) ? -1 : 1, 1, 0, 0, 0};
      total = dot(value, weight);
      sum[n] = $signed(total[25:0] + total[51:26]);
      scaled[n] = second_q2 ? (sum[n] >>> 12) : (sum[n] >>> 5);
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      for (int k = 0; k < 16; k++) begin
        if (second_q2) begin
          if (scaled[k] > 26'sd255) y[k] <= 16'sd255;
          else if (scaled[k] < -26'sd256) y[k] <= -16'sd256;
          else y[k] <= 16'(scaled[k]);
        end else begin
          if (scaled[k] > 26'sd32767) y[k] <= 16'sd32767;
          else if (scaled[k] < -26'sd32768) y[k] <= -16'sd32768;
          else y[k] <= 16'(scaled[k]);
        end
      end
    end
  end

endmodule
