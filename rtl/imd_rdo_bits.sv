module imd_rdo_bits (
  input  logic               clk,
  input  logic               en,
  input  logic [15:0]        mask,
  input  logic signed [15:0] level [16],
  output logic [9:0]         bits
);

  // rate table for magnitudes below 16, then 2 x (leading one) + 4
  localparam logic [5:0] RATE [16] = '{6'd0, 6'd3, 6'd5, 6'd6, 6'd7, 6'd8, 6'd8, 6'd9,
                                       6'd9, 6'd10, 6'd10, 6'd10, 6'd11, 6'd11, 6'd11, 6'd11};

  logic [15:0] magnitude [16];
  logic [5:0]  lane [16];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      magnitude[n] = level[n][15] ? 16'(-level[n]) : 16'(level[n]);
      lane[n] = RATE[magnitude[n][3:0]];
      for (int b = 4; b < 16; b++) begin
        if (magnitude[n][b]) lane[n] = 6'(2 * b + 4);
      end
      if (!mask[n]) lane[n] = '0;
    end
  end

  logic [5:0] lane_q [16];

  always_ff @(posedge clk) begin
    if (en) lane_q <= lane;
  end

  logic [9:0] sum;

  always_comb begin
    sum = '0;
    for (int n = 0; n < 16; n++) sum = sum + 10'(lane_q[n]);
  end

  always_ff @(posedge clk) begin
    if (en) bits <= sum;
  end

endmodule
