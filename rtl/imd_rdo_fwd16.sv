module imd_rdo_fwd16 (
  input  logic               clk,
  input  logic               en,
  input  logic [1:0]         shift_sel,
  input  logic signed [15:0] x [16],
  output logic signed [17:0] y [16]
);

  // shift_sel: 0 none, 1 by 2, 2 by 9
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

  // butterflies
  logic signed [16:0] even1 [8];
  logic signed [16:0] odd1 [8];
  logic signed [17:0] even2 [4];
  logic signed [17:0] odd2 [4];
  logic signed [18:0] even3 [2];
  logic signed [18:0] odd3 [2];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      even1[k] = 17'(x[k]) + 17'(x[15 - k]);
      odd1[k] = 17'(x[k]) - 17'(x[15 - k]);
    end
    for (int k = 0; k < 4; k++) begin
      even2[k] = 18'(even1[k]) + 18'(even1[7 - k]);
      odd2[k] = 18'(even1[k]) - 18'(even1[7 - k]);
    end
    for (int k = 0; k < 2; k++) begin
      even3[k] = 19'(even2[k]) + 19'(even2[3 - k]);
      odd3[k] = 19'(even2[k]) - 19'(even2[3 - k]);
    end
  end

  logic signed [16:0] odd1_q [8];
  logic signed [17:0] odd2_q [4];
  logic signed [18:0] even3_q [2];
  logic signed [18:0] odd3_q [2];
  logic [1:0]         shift_q1;

  always_ff @(posedge clk) begin
    if (en) begin
      odd1_q <= odd1;
      odd2_q <= odd2;
      even3_q <= even3;
      odd3_q <= odd3;
      shift_q1 <= shift_sel;
    end
  end

  // products as shifted terms, kept in carry-save form; a negative weight
  // adds the inverted term and one
  logic [51:0] pair [16];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [25:0] term [40];
      logic [18:0] source [8];
      int weight [8];
      int inputs;
      int count;
      int ones;
      for (int t = 0; t < 40; t++) term[t] = '0;
      for (int j = 0; j < 8; j++) begin
        source[j] = '0;
        weight[j] = 0;
      end
      if (k % 2 == 1) begin
        inputs = 8;
        for (int j = 0; j < 8; j++) source[j] = 19'(odd1_q[j]);
      end else if (k % 4 == 2) begin
        inputs = 4;
        for (int j = 0; j < 4; j++) source[j] = 19'(odd2_q[j]);
      end else if (k % 8 == 4) begin
        inputs = 2;
        for (int j = 0; j < 2; j++) source[j] = odd3_q[j];
      end else begin
        inputs = 2;
        for (int j = 0; j < 2; j++) source[j] = even3_q[j];
      end
      for (int j = 0; j < 8; j++) weight[j] = (j < inputs) ? T16[k][j] : 0;
      count = 0;
      ones = 0;
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 7; i++) begin
          if (((weight[j] < 0 ? -weight[j] : weight[j]) & (1 << i)) != 0) begin
            if (weight[j] < 0) begin
              term[count] = ~(26'($signed(source[j])) << i);
              ones = ones + 1;
            end else begin
              term[count] = 26'($signed(source[j])) << i;
            end
            count = count + 1;
          end
        end
      end
      term[count] = 26'(ones);
      pair[k] = compress(term, count + 1);
    end
  end

  logic [51:0] pair_q [16];
  logic [1:0]  shift_q2;

  always_ff @(posedge clk) begin
    if (en) begin
      pair_q <= pair;
      shift_q2 <= shift_q1;
    end
  end

  // sum and rounding shift
  logic signed [25:0] sum [16];

  always_comb begin
    for (int k = 0; k < 16; k++) sum[k] = $signed(pair_q[k][25:0] + pair_q[k][51:26]);
  end

  always_ff @(posedge clk) begin
    if (en) begin
      for (int k = 0; k < 16; k++) begin
        case (shift_q2)
          2'd1: y[k] <= 18'((sum[k] + 26'sd2) >>> 2);
          2'd2: y[k] <= 18'((sum[k] + 26'sd256) >>> 9);
          default: y[k] <= 18'(sum[k]);
        endcase
      end
    end
  end

endmodule
