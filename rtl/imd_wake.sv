module imd_wake
  import imd_pkg::*;
(
  input  logic clk,
  input  logic rst_n_pin,
  input  logic cu_valid,
  input  logic above_valid,
  input  logic busy,
  output logic awake,
  output logic gate_reset
);

  localparam int HOLD_BITS = $clog2(AWAKE_CYCLES);

  logic                 active;
  logic [HOLD_BITS-1:0] hold;

  // the reset is work up to edge m, so the engine stays awake after it
  assign active = cu_valid | above_valid | busy | gate_reset;

  // every register that feeds the root gate's enable is in this unit and nothing
  // else, because the layout clocks the unit on an early branch of its own.
  // no enable on these flops, so that synthesis infers no gate with the pins
  // in its enable beside the root gate. the reset pin clears awake at edge k,
  // so the masked readies fall there even when the root gate holds the ready flops
  always_ff @(posedge clk) begin
    if (!rst_n_pin) begin
      awake <= 1'b0;
      hold <= '0;
    end else begin
      awake <= active | (hold != '0);
      hold <= active ? HOLD_BITS'(AWAKE_CYCLES - 1) : hold - HOLD_BITS'(hold != '0);
    end
  end

  // a copy of the core reset for the gate enables alone, kept in this unit so that
  // synthesis does not merge it with u_rst_core and its reset tree
  always_ff @(posedge clk) begin
    gate_reset <= ~rst_n_pin;
  end

endmodule
