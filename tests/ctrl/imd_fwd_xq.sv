module imd_fwd_xq (
  input  logic               clk,
  input  logic               rst,
  input  logic               rdo_start,
  input  logic [1:0]         rdo_slot,
  input  logic [5:0]         rdo_qp,
  output logic               rdo_ram_req,
  output logic [6:0]         rdo_ram_addr,
  input  logic               rdo_ram_gnt,
  input  logic               rdo_ram_rvalid,
  input  logic [63:0]        rdo_ram_rdata,
  output logic [4:0]         orig_rows,
  input  logic               early_valid,
  input  logic [1:0]         early_kind,
  input  logic [1:0]         early_shape,
  input  logic [1:0]         early_strip,
  input  logic [3:0]         early_index,
  input  logic               pred_row_valid,
  input  logic [1:0]         tok_kind,
  input  logic [1:0]         tok_shape,
  input  logic [1:0]         tok_strip,
  input  logic               tok_cand,
  input  logic [3:0]         tok_index,
  input  logic [1:0]         tok_sec,
  input  logic [127:0]       pred_row,
  output logic               store_row_we,
  output logic [3:0]         store_row_index,
  output logic signed [15:0] store_row_data [16],
  output logic [3:0]         store_col_index,
  input  logic signed [15:0] store_col_data [16],
  output logic [127:0]       ssd_orig,
  output logic               slot_valid,
  output logic [1:0]         slot_kind,
  output logic [1:0]         slot_shape,
  output logic               slot_cand,
  output logic [3:0]         slot_col,
  output logic               slot_last,
  output logic [1:0]         slot_sec,
  output logic [1:0]         slot_group,
  output logic [15:0]        slot_mask,
  output logic signed [15:0] slot_level [16],
  output logic [13:0]        cand_bits [2]
);

  // stand-in that reads the 32 original words and passes each one on
  logic [5:0] issued;
  logic [5:0] received;
  logic       reading;

  assign rdo_ram_req = reading & (issued != 6'd32);
  assign rdo_ram_addr = {rdo_slot, issued[4:0]};
  assign orig_rows = received[4:0];
  assign store_row_we = 1'b0;
  assign store_row_index = '0;
  assign store_col_index = '0;
  assign slot_kind = '0;
  assign slot_shape = '0;
  assign slot_last = 1'b0;
  assign slot_sec = '0;
  assign slot_group = '0;
  assign slot_mask = '0;
  assign cand_bits[0] = '0;
  assign cand_bits[1] = '0;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      store_row_data[i] = '0;
      slot_level[i] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= rdo_ram_rvalid;
      slot_cand <= received[4];
      slot_col <= received[3:0];
      ssd_orig <= {64'b0, rdo_ram_rdata};
      if (rdo_start) begin
        reading <= 1'b1;
        issued <= '0;
        received <= '0;
      end else begin
        if (rdo_ram_req & rdo_ram_gnt) issued <= issued + 6'd1;
        if (rdo_ram_rvalid) received <= received + 6'd1;
        if (received == 6'd32) reading <= 1'b0;
      end
    end
  end

endmodule
