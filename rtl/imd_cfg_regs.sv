module imd_cfg_regs
  import imd_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n_pin,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  output logic        ctrl_enable,
  output logic        command_toggle,
  output logic        command_clear_stats,
  output logic        command_clear_desc,
  output logic        command_clear_sync,

  input  logic        core_reset,
  input  logic        status_busy,
  input  logic        status_desc_error,
  input  logic        status_sync_error,
  input  logic [31:0] cu_count,
  input  logic [7:0]  turnaround_max,
  input  logic [31:0] cu_period
);

  logic        aw_handshake;
  logic        w_handshake;
  logic        b_handshake;
  logic        ar_handshake;
  logic        r_handshake;
  logic [9:0]  aw_reg_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        write_fire;
  logic [9:0]  write_reg;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_ok;
  logic        command;
  logic [9:0]  read_reg;
  logic [31:0] read_value;
  logic        read_ok;
  logic [31:0] scratch;

  assign aw_handshake = cfg_awvalid & cfg_awready;
  assign w_handshake = cfg_wvalid & cfg_wready;
  assign b_handshake = cfg_bvalid & cfg_bready;
  assign ar_handshake = cfg_arvalid & cfg_arready;
  assign r_handshake = cfg_rvalid & cfg_rready;

  // a write takes effect with the later of its two handshakes
  always_ff @(posedge clk) begin
    if (aw_handshake) aw_reg_q <= cfg_awaddr[11:2];
  end

  always_ff @(posedge clk) begin
    if (w_handshake) begin
      w_data_q <= cfg_wdata;
      w_strb_q <= cfg_wstrb;
    end
  end

  assign write_fire = (aw_handshake | ~cfg_awready) & (w_handshake | ~cfg_wready) & (aw_handshake | w_handshake);
  assign write_reg = aw_handshake ? cfg_awaddr[11:2] : aw_reg_q;
  assign write_data = w_handshake ? cfg_wdata : w_data_q;
  assign write_strb = w_handshake ? cfg_wstrb : w_strb_q;
  assign write_ok = write_reg <= REG_SCRATCH;

  // ready and valid flops take the reset pin directly
  always_ff @(posedge clk) begin
    if (!rst_n_pin) begin
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_bvalid <= 1'b0;
    end else if (rst) begin
      cfg_awready <= 1'b1;
      cfg_wready <= 1'b1;
      cfg_bvalid <= 1'b0;
    end else begin
      cfg_awready <= (cfg_awready & ~aw_handshake) | b_handshake;
      cfg_wready <= (cfg_wready & ~w_handshake) | b_handshake;
      cfg_bvalid <= (cfg_bvalid & ~cfg_bready) | write_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire) cfg_bresp <= write_ok ? RESP_OKAY : RESP_SLVERR;
  end

  // control and scratch registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
    end else if (write_fire & (write_reg == REG_CTRL) & write_strb[0]) begin
      ctrl_enable <= write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (write_fire & (write_reg == REG_SCRATCH)) begin
      for (int i = 0; i < 4; i++) begin
        if (write_strb[i]) scratch[8*i +: 8] <= write_data[8*i +: 8];
      end
    end
  end

  // the engine acts once on each toggle, so a command reaches it even while
  // its clock is gated
  assign command = write_fire & (((write_reg == REG_CTRL) & write_strb[0] & write_data[1]) | ((write_reg == REG_STATUS) & write_strb[1] & (write_data[8] | write_data[9])));

  always_ff @(posedge clk) begin
    if (rst) begin
      command_toggle <= 1'b0;
      command_clear_stats <= 1'b0;
      command_clear_desc <= 1'b0;
      command_clear_sync <= 1'b0;
    end else if (command) begin
      command_toggle <= ~command_toggle;
      command_clear_stats <= write_reg == REG_CTRL;
      command_clear_desc <= (write_reg == REG_STATUS) & write_data[8];
      command_clear_sync <= (write_reg == REG_STATUS) & write_data[9];
    end
  end

  // core status reads as its reset value while the registered core reset is 1
  assign read_reg = cfg_araddr[11:2];
  assign read_ok = read_reg <= REG_SCRATCH;

  always_comb begin
    read_value = '0;
    case (read_reg)
      REG_CTRL: read_value = {31'b0, ctrl_enable};
      REG_STATUS: read_value = {22'b0, status_sync_error, status_desc_error, 7'b0, status_busy};
      REG_CAPABILITY: read_value = {8'b0, 8'(VERSION), 8'(CU_SIZE), 8'(LANES)};
      REG_CU_COUNT: read_value = cu_count;
      REG_TURNAROUND_MAX: read_value = {24'b0, turnaround_max};
      REG_CU_PERIOD: read_value = cu_period;
      REG_SCRATCH: read_value = scratch;
      default: read_value = '0;
    endcase
    if (core_reset & (read_reg != REG_CTRL) & (read_reg != REG_CAPABILITY) & (read_reg != REG_SCRATCH)) read_value = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_pin) begin
      cfg_arready <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else if (rst) begin
      cfg_arready <= 1'b1;
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_arready <= (cfg_arready & ~ar_handshake) | r_handshake;
      cfg_rvalid <= (cfg_rvalid & ~cfg_rready) | ar_handshake;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_handshake) begin
      cfg_rdata <= read_value;
      cfg_rresp <= read_ok ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
