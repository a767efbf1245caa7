module imd_rdo_bits (
  input  logic               clk,
  input  logic               en,
  input  logic [15:0]        mask,
  input  logic signed [15:0] level [16],
  output logic [9:0]         bits
);

  // rate table for magnitudes below 16, then 2 x (leading one) + 4
  function automatic logic [5:0] rate(input logic [3:0] magnitude);
    case (magnitude)
      4'd0: rate = 6'd0;
      4'd1: rate = 6'd3;
      4'd2: rate = 6'd5;
      4'd3: rate = 6'd6;
      4'd4: rate = 6'd7;
      4'd5: rate = 6'd8;
      4'd6: rate = 6'd8;
      4'd7: rate = 6'd9;
      4'd8: rate = 6'd9;
      4'd9: rate = 6'd10;
      4'd10: rate = 6'd10;
      4'd11: rate = 6'd10;
      4'd12: rate = 6'd11;
      4'd13: rate = 6'd11;
      4'd14: rate = 6'd11;
      4'd15: rate = 6'd11;
    endcase
  endfunction

  logic [15:0] magnitude [16];
  logic [5:0]  lane [16];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      magnitude[n] = level[n][15] ? 16'(-level[n]) : 16'(level[n]);
      lane[n] = rate(magnitude[n][3:0]);
      for (int b = 4; b < 16; b++) begin
        if (magnitude[n][b]) lane[n] = 6'(2 * b + 4);
      end
      if (!mask[n]) lane[n] = '0;
    end
  end

  logic [5:0] lane_q [16];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (en) lane_q[n] <= lane[n];
    end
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
