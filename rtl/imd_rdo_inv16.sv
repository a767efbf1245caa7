module imd_rdo_inv16 (
  input  logic               clk,
  input  logic               en,
  input  logic               second,
  input  logic signed [15:0] x [4:15],
  input  logic signed [15:0] head [4],
  output logic signed [15:0] y [16]
);

  // inputs 0 to 3 (head) come one cycle after the others, so they enter
  // only the second stage. second: shift 12 and clip to 9 bits, else shift
  // 5 and clip to 16 bits.

  // inputs 4 to 15; the odd rows in two halves of three inputs
  logic signed [23:0] odd_a [8];
  logic signed [23:0] odd_b [8];
  logic signed [22:0] eo_part [4];
  logic signed [22:0] eeo [2];
  logic signed [21:0] eee_part [2];

  always_comb begin
    odd_a[0] = (x[5] <<< 5) + (x[5] <<< 3)
               + (x[7] <<< 5) + (x[7] <<< 1) + x[7]
               + (x[9] <<< 5) - (x[9] <<< 2) + x[9];
    odd_b[0] = (x[11] <<< 4) + (x[11] <<< 2) + x[11]
               + (x[13] <<< 3) + (x[13] <<< 2) + x[13]
               + (x[15] <<< 2);
    odd_a[1] = (x[5] <<< 2)
               - (x[7] <<< 4) - (x[7] <<< 2) - x[7]
               - (x[9] <<< 5) - (x[9] <<< 3);
    odd_b[1] = -(x[11] <<< 5) - (x[11] <<< 3) - (x[11] <<< 2) - x[11]
               - (x[13] <<< 5) - (x[13] <<< 1) - x[13]
               - (x[15] <<< 3) - (x[15] <<< 2) - x[15];
    odd_a[2] = -(x[5] <<< 5) - (x[5] <<< 1) - x[5]
               - (x[7] <<< 5) - (x[7] <<< 3) - (x[7] <<< 1) - x[7]
               - (x[9] <<< 3) - (x[9] <<< 2) - x[9];
    odd_b[2] = (x[11] <<< 5) - (x[11] <<< 2) + x[11]
               + (x[13] <<< 5) + (x[13] <<< 3) + (x[13] <<< 2) + x[13]
               + (x[15] <<< 4) + (x[15] <<< 2) + x[15];
    odd_a[3] = -(x[5] <<< 5) - (x[5] <<< 3) - (x[5] <<< 1) - x[5]
               + (x[7] <<< 2)
               + (x[9] <<< 5) + (x[9] <<< 3) + (x[9] <<< 2) + x[9];
    odd_b[3] = (x[11] <<< 3) + (x[11] <<< 2) + x[11]
               - (x[13] <<< 5) - (x[13] <<< 3)
               - (x[15] <<< 5) + (x[15] <<< 2) - x[15];
    odd_a[4] = -(x[5] <<< 3) - (x[5] <<< 2) - x[5]
               + (x[7] <<< 5) + (x[7] <<< 3) + (x[7] <<< 2) + x[7]
               - (x[9] <<< 2);
    odd_b[4] = -(x[11] <<< 5) - (x[11] <<< 3) - (x[11] <<< 1) - x[11]
               + (x[13] <<< 4) + (x[13] <<< 2) + x[13]
               + (x[15] <<< 5) + (x[15] <<< 1) + x[15];
    odd_a[5] = (x[5] <<< 5) - (x[5] <<< 2) + x[5]
               + (x[7] <<< 3) + (x[7] <<< 2) + x[7]
               - (x[9] <<< 5) - (x[9] <<< 3) - (x[9] <<< 1) - x[9];
    odd_b[5] = (x[11] <<< 5) + (x[11] <<< 1) + x[11]
               + (x[13] <<< 2)
               - (x[15] <<< 5) - (x[15] <<< 3);
    odd_a[6] = (x[5] <<< 5) + (x[5] <<< 3) + (x[5] <<< 2) + x[5]
               - (x[7] <<< 5) - (x[7] <<< 3)
               + (x[9] <<< 4) + (x[9] <<< 2) + x[9];
    odd_b[6] = (x[11] <<< 2)
               - (x[13] <<< 5) + (x[13] <<< 2) - x[13]
               + (x[15] <<< 5) + (x[15] <<< 3) + (x[15] <<< 1) + x[15];
    odd_a[7] = (x[5] <<< 4) + (x[5] <<< 2) + x[5]
               - (x[7] <<< 5) + (x[7] <<< 2) - x[7]
               + (x[9] <<< 5) + (x[9] <<< 1) + x[9];
    odd_b[7] = -(x[11] <<< 5) - (x[11] <<< 3)
               + (x[13] <<< 5) + (x[13] <<< 3) + (x[13] <<< 1) + x[13]
               - (x[15] <<< 5) - (x[15] <<< 3) - (x[15] <<< 2) - x[15];

    eo_part[0] = (x[6] <<< 5) + (x[6] <<< 2) + (x[6] <<< 1)
                 + (x[10] <<< 4) + (x[10] <<< 3) + x[10]
                 + (x[14] <<< 3) + x[14];
    eo_part[1] = -(x[6] <<< 3) - x[6]
                 - (x[10] <<< 5) - (x[10] <<< 3) - (x[10] <<< 2)
                 - (x[14] <<< 4) - (x[14] <<< 3) - x[14];
    eo_part[2] = -(x[6] <<< 5) - (x[6] <<< 3) - (x[6] <<< 2)
                 + (x[10] <<< 3) + x[10]
                 + (x[14] <<< 5) + (x[14] <<< 2) + (x[14] <<< 1);
    eo_part[3] = -(x[6] <<< 4) - (x[6] <<< 3) - x[6]
                 + (x[10] <<< 5) + (x[10] <<< 2) + (x[10] <<< 1)
                 - (x[14] <<< 5) - (x[14] <<< 3) - (x[14] <<< 2);

    eeo[0] = (x[4] <<< 5) + (x[4] <<< 3) + (x[4] <<< 1)
             + (x[12] <<< 4) + x[12];
    eeo[1] = (x[4] <<< 4) + x[4]
             - (x[12] <<< 5) - (x[12] <<< 3) - (x[12] <<< 1);

    eee_part[0] = (x[8] <<< 5);
    eee_part[1] = -(x[8] <<< 5);
  end

  logic signed [23:0] odd_a_q [8];
  logic signed [23:0] odd_b_q [8];
  logic signed [22:0] eo_part_q [4];
  logic signed [22:0] eeo_q [2];
  logic signed [21:0] eee_part_q [2];
  logic               second_q1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (en) odd_a_q[k] <= odd_a[k];
      if (en) odd_b_q[k] <= odd_b[k];
    end
    for (int k = 0; k < 4; k++) begin
      if (en) eo_part_q[k] <= eo_part[k];
    end
    for (int k = 0; k < 2; k++) begin
      if (en) eeo_q[k] <= eeo[k];
      if (en) eee_part_q[k] <= eee_part[k];
    end
    if (en) second_q1 <= second;
  end

  // inputs 0 to 3 and the even tree
  logic signed [24:0] odd [8];
  logic signed [24:0] even [8];

  always_comb begin
    odd[0] = odd_a_q[0] + odd_b_q[0] + (head[1] <<< 5) + (head[1] <<< 3) + (head[1] <<< 2) + head[1]
             + (head[3] <<< 5) + (head[3] <<< 3) + (head[3] <<< 1) + head[3];
    odd[1] = odd_a_q[1] + odd_b_q[1] + (head[1] <<< 5) + (head[1] <<< 3) + (head[1] <<< 1) + head[1]
             + (head[3] <<< 5) - (head[3] <<< 2) + head[3];
    odd[2] = odd_a_q[2] + odd_b_q[2] + (head[1] <<< 5) + (head[1] <<< 3)
             + (head[3] <<< 2);
    odd[3] = odd_a_q[3] + odd_b_q[3] + (head[1] <<< 5) + (head[1] <<< 1) + head[1]
             - (head[3] <<< 4) - (head[3] <<< 2) - head[3];
    odd[4] = odd_a_q[4] + odd_b_q[4] + (head[1] <<< 5) - (head[1] <<< 2) + head[1]
             - (head[3] <<< 5) - (head[3] <<< 3);
    odd[5] = odd_a_q[5] + odd_b_q[5] + (head[1] <<< 4) + (head[1] <<< 2) + head[1]
             - (head[3] <<< 5) - (head[3] <<< 3) - (head[3] <<< 2) - head[3];
    odd[6] = odd_a_q[6] + odd_b_q[6] + (head[1] <<< 3) + (head[1] <<< 2) + head[1]
             - (head[3] <<< 5) - (head[3] <<< 1) - head[3];
    odd[7] = odd_a_q[7] + odd_b_q[7] + (head[1] <<< 2)
             - (head[3] <<< 3) - (head[3] <<< 2) - head[3];

    // each even output as one sum, so that a single carry-propagate add
    // ends it
    even[0] = eee_part_q[0] + (head[0] <<< 5) + eeo_q[0]
              + eo_part_q[0] + (head[2] <<< 5) + (head[2] <<< 3) + (head[2] <<< 2);
    even[7] = eee_part_q[0] + (head[0] <<< 5) + eeo_q[0]
              - eo_part_q[0] - (head[2] <<< 5) - (head[2] <<< 3) - (head[2] <<< 2);
    even[1] = eee_part_q[1] + (head[0] <<< 5) + eeo_q[1]
              + eo_part_q[1] + (head[2] <<< 5) + (head[2] <<< 2) + (head[2] <<< 1);
    even[6] = eee_part_q[1] + (head[0] <<< 5) + eeo_q[1]
              - eo_part_q[1] - (head[2] <<< 5) - (head[2] <<< 2) - (head[2] <<< 1);
    even[2] = eee_part_q[1] + (head[0] <<< 5) - eeo_q[1]
              + eo_part_q[2] + (head[2] <<< 4) + (head[2] <<< 3) + head[2];
    even[5] = eee_part_q[1] + (head[0] <<< 5) - eeo_q[1]
              - eo_part_q[2] - (head[2] <<< 4) - (head[2] <<< 3) - head[2];
    even[3] = eee_part_q[0] + (head[0] <<< 5) - eeo_q[0]
              + eo_part_q[3] + (head[2] <<< 3) + head[2];
    even[4] = eee_part_q[0] + (head[0] <<< 5) - eeo_q[0]
              - eo_part_q[3] - (head[2] <<< 3) - head[2];
  end

  logic signed [24:0] odd_q [8];
  logic signed [24:0] even_q [8];
  logic               second_q2;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (en) odd_q[k] <= odd[k];
      if (en) even_q[k] <= even[k];
    end
    if (en) second_q2 <= second_q1;
  end

  // output butterfly, rounding and clipping
  logic signed [25:0] sum [16];
  logic signed [13:0] high [16];
  logic signed [20:0] low [16];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sum[k] = 26'(even_q[k]) + 26'(odd_q[k]) + (second_q2 ? 26'sd2048 : 26'sd16);
      sum[15 - k] = 26'(even_q[k]) - 26'(odd_q[k]) + (second_q2 ? 26'sd2048 : 26'sd16);
    end
    for (int k = 0; k < 16; k++) begin
      high[k] = 14'(sum[k] >>> 12);
      low[k] = 21'(sum[k] >>> 5);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (en) begin
        if (second_q2) y[k] <= (high[k] > 14'sd255) ? 16'sd255 : (high[k] < -14'sd256) ? -16'sd256 : 16'(high[k]);
        else y[k] <= (low[k] > 21'sd32767) ? 16'sd32767 : (low[k] < -21'sd32768) ? -16'sd32768 : 16'(low[k]);
      end
    end
  end

endmodule
