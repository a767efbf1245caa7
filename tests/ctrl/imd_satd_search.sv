module imd_satd_search #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                result_valid,
  input  logic [3:0]          result_slot,
  input  logic [5:0]          result_mode,
  input  logic [16*LANES-1:0] result_satd,
  output logic                search_done,
  output logic [107:0]        search_modes
);

  // stand-in with two modes per unit from the fold
  always_ff @(posedge clk) begin
    if (rst) begin
      search_done <= 1'b0;
    end else begin
      search_done <= result_valid;
      if (result_valid) begin
        for (int p = 0; p < 9; p++) begin
          search_modes[12*p +: 6] <= 6'((32'(result_satd[7:0]) + 32'(p)) % 33);
          search_modes[12*p+6 +: 6] <= 6'((32'(result_satd[15:8]) + 32'(p)) % 33);
        end
      end
    end
  end

endmodule
