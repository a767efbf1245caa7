module imd_ref_builder (
  input  logic            clk,
  input  logic            rst,
  input  logic            search_start,
  input  logic [1:0]      search_slot,
  input  logic [31:0]     search_desc,
  output logic            srch_ram_req,
  output logic [6:0]      srch_ram_addr,
  input  logic            srch_ram_gnt,
  input  logic            srch_ram_rvalid,
  input  logic [63:0]     srch_ram_rdata,
  output logic            line_rd_req,
  output logic [7:0]      line_rd_col,
  input  logic            line_rd_gnt,
  input  logic            line_rd_valid,
  input  logic [127:0]    line_rd_data,
  output logic            load_valid,
  output logic [4:0]      load_word,
  output logic [63:0]     load_data,
  output logic            refs_ready,
  output logic [391:0]    square_ref,
  output logic [3*136-1:0] row_ref,
  output logic [3*136-1:0] column_ref,
  output logic            params_ready,
  output logic [9*8-1:0]  unit_dc,
  output logic [9*16-1:0] unit_plane_base,
  output logic [9*13-1:0] unit_plane_b,
  output logic [9*13-1:0] unit_plane_c,
  output logic [9*10-1:0] unit_bilinear_t,
  output logic [263:0]    search_above
);

  // stand-in that reads the originals and passes them on, then the above and
  // above-right words, one at a time
  logic [2:0] phase;
  logic [5:0] issued;
  logic [5:0] received;

  assign srch_ram_req = (phase == 3'd6) & (issued != 6'd32);
  assign srch_ram_addr = {search_slot, issued[4:0]};
  assign line_rd_req = (phase == 3'd1) | (phase == 3'd3);
  assign line_rd_col = (phase == 3'd1) ? search_desc[7:0] : search_desc[7:0] + 8'd1;
  assign square_ref = '0;
  assign row_ref = '0;
  assign column_ref = '0;
  assign unit_bilinear_t = '0;
  assign unit_dc = '0;
  assign unit_plane_base = '0;
  assign params_ready = 1'b0;
  assign unit_plane_b = '0;
  assign unit_plane_c = '0;

  always_ff @(posedge clk) begin
    load_valid <= srch_ram_rvalid;
    load_word <= received[4:0];
    load_data <= srch_ram_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 3'd0;
      refs_ready <= 1'b0;
    end else begin
      refs_ready <= 1'b0;
      if (search_start) begin
        phase <= 3'd6;
        issued <= '0;
        received <= '0;
        search_above <= '0;
      end else begin
        if (srch_ram_req & srch_ram_gnt) issued <= issued + 6'd1;
        if (srch_ram_rvalid) received <= received + 6'd1;
        case (phase)
          3'd6: if (received == 6'd32) phase <= search_desc[15] ? 3'd1 : (search_desc[16] ? 3'd3 : 3'd5);
          3'd1: if (line_rd_gnt) phase <= 3'd2;
          3'd2: if (line_rd_valid) begin
            search_above[135:8] <= line_rd_data;
            phase <= search_desc[16] ? 3'd3 : 3'd5;
          end
          3'd3: if (line_rd_gnt) phase <= 3'd4;
          3'd4: if (line_rd_valid) begin
            search_above[263:136] <= line_rd_data;
            phase <= 3'd5;
          end
          3'd5: begin
            refs_ready <= 1'b1;
            phase <= 3'd0;
          end
          default: ;
        endcase
      end
    end
  end

endmodule
