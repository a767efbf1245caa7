module imd_wake
  import imd_pkg::*;
(
  input  logic clk,
  input  logic rst_n_pin,
  input  logic cu_valid,
  input  logic above_valid,
  input  logic busy_q,
  input  logic write_pending,
  output logic awake,
  output logic gate_reset
);

  localparam int HOLD_BITS = $clog2(AWAKE_CYCLES);

  logic                 active;
  logic                 prompt;
  logic [HOLD_BITS-1:0] hold;

  // the reset is work up to edge m, so the engine stays awake after it.
  // busy_q is the engine's busy terms one edge late (imd_work_reg), so it
  // reloads the hold count one lower: work sampled at edge j then keeps the
  // engine awake up to the cycle after j + AWAKE_CYCLES - 1, as if sampled at
  // j. Work that starts at an edge without a valid there is only a register
  // write, which write_pending brings in without the extra register. Any
  // other busy term rises in the cycle after an edge that takes a beat, whose
  // valid was sampled there, so the late busy_q loses no cycle of wake
  assign prompt = cu_valid | above_valid | write_pending | gate_reset;
  assign active = prompt | busy_q;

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
      if (prompt) begin
        hold <= HOLD_BITS'(AWAKE_CYCLES - 1);
      end else if (busy_q) begin
        hold <= HOLD_BITS'(AWAKE_CYCLES - 2);
      end else begin
        hold <= hold - HOLD_BITS'(hold != '0);
      end
    end
  end

  // a copy of the core reset for the gate enables alone, kept in this unit so that
  // synthesis does not merge it with u_rst_core and its reset tree
  always_ff @(posedge clk) begin
    gate_reset <= ~rst_n_pin;
  end

endmodule
