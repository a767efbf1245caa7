module imd_work_reg (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic work,
  output logic work_q
);

  // the engine's busy terms come from registers all over the die, and imd_wake
  // is clocked early on a branch of its own, so they reach it through this
  // register, which the layout clocks at the mean arrival beside imd_wake.
  // imd_wake reloads its hold count one lower for this term, so the sleep
  // cycles stay those of the interface (see imd_wake).
  // no enable, so that synthesis infers no gate on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n_pin) begin
      work_q <= 1'b0;
    end else begin
      work_q <= work;
    end
  end

endmodule
