module imd_cu_in
  import imd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        awake,

  input  logic        cu_valid,
  output logic        cu_ready,
  input  logic        cu_first,
  input  logic [63:0] cu_data,
  input  logic [31:0] cu_desc,

  input  logic        ctrl_enable,
  output logic        enable_changed,
  input  logic        slot_release,

  output logic        wr_valid,
  output logic [6:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        wr_last,
  output logic [31:0] desc,
  output logic        desc_error,
  output logic        sync_error,
  output logic        held,
  output logic        busy
);

  logic       accept;
  logic       keep;
  logic       allocate;
  logic       last_beat;
  logic       filling;
  logic       filling_next;
  logic [4:0] beat;
  logic [1:0] fill_slot;
  logic [2:0] used;
  logic [2:0] used_next;
  logic       ready_next;
  logic       ready_q;
  logic       enable_seen;

  assign accept = cu_valid & cu_ready;
  assign keep = accept & (cu_first | filling);
  assign allocate = accept & cu_first & ~filling;
  assign last_beat = ~cu_first & (beat == 5'd31);

  assign used_next = used + {2'b0, allocate} - {2'b0, slot_release};
  assign filling_next = keep ? ~last_beat : filling;
  assign ready_next = filling_next | (ctrl_enable & (used_next != 3'(CU_SLOTS)));

  // slot fill state
  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= 1'b0;
      beat <= '0;
      fill_slot <= '0;
      used <= '0;
    end else begin
      filling <= filling_next;
      used <= used_next;
      if (keep) beat <= cu_first ? 5'd1 : beat + 5'd1;
      if (keep & last_beat) fill_slot <= fill_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) ready_q <= ctrl_enable;
    else ready_q <= ready_next;
  end

  // a beat can only be taken at an edge that the root gate passes
  assign cu_ready = ready_q & awake;

  // beat register, written to the slot in the next cycle
  always_ff @(posedge clk) begin
    if (rst) wr_valid <= 1'b0;
    else wr_valid <= keep;
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      wr_addr <= {fill_slot, cu_first ? 5'd0 : beat};
      wr_data <= cu_data;
      wr_last <= last_beat;
    end
  end

  // below-left is never available, so the bit is dropped
  always_ff @(posedge clk) begin
    if (accept & cu_first) desc <= {cu_desc[31:DESC_BELOW_LEFT+1], 1'b0, cu_desc[DESC_BELOW_LEFT-1:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_error <= 1'b0;
      sync_error <= 1'b0;
    end else begin
      desc_error <= accept & cu_first & cu_desc[DESC_BELOW_LEFT];
      sync_error <= accept & cu_first & filling;
    end
  end

  // engine copy of ENABLE, compared for the root enable
  always_ff @(posedge clk) begin
    enable_seen <= ctrl_enable;
  end

  assign enable_changed = ctrl_enable ^ enable_seen;
  assign held = used != 3'd0;
  assign busy = wr_valid | filling;

endmodule
