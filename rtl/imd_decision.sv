module imd_decision
  import imd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         cu_wr_valid,
  input  logic [6:0]   cu_wr_addr,
  input  logic [63:0]  cu_wr_data,
  input  logic         cu_wr_last,
  input  logic [31:0]  cu_desc,
  input  logic         cu_desc_error,
  input  logic         cu_sync_error,
  input  logic         cu_held,
  output logic         cu_slot_release,

  output logic         cu_ram_ce,
  output logic         cu_ram_we,
  output logic [6:0]   cu_ram_addr,
  output logic [63:0]  cu_ram_wdata,

  output logic         search_start,
  output logic [1:0]   search_slot,
  output logic [31:0]  search_desc,
  input  logic         srch_ram_req,
  input  logic [6:0]   srch_ram_addr,
  output logic         srch_ram_gnt,
  output logic         srch_ram_rvalid,
  input  logic         search_done,
  input  logic [107:0] search_modes,
  input  logic [263:0] search_above,

  output logic         rdo_start,
  output logic [1:0]   rdo_slot,
  output logic [5:0]   rdo_qp,
  output logic [13:0]  rdo_lambda,
  output logic [2:0]   rdo_avail,
  output logic [263:0] rdo_above,
  output logic [127:0] rdo_left,
  output logic [107:0] rdo_modes,
  input  logic         rdo_ram_req,
  input  logic [6:0]   rdo_ram_addr,
  output logic         rdo_ram_gnt,
  output logic         rdo_ram_rvalid,
  input  logic         rdo_lvl_we,
  input  logic [1:0]   rdo_lvl_part,
  input  logic         rdo_lvl_cand,
  input  logic [5:0]   rdo_lvl_word,
  input  logic [63:0]  rdo_lvl_data,
  input  logic         rdo_rec_we,
  input  logic [1:0]   rdo_rec_part,
  input  logic         rdo_rec_cand,
  input  logic [4:0]   rdo_rec_word,
  input  logic [63:0]  rdo_rec_data,
  input  logic         rdo_done,
  input  logic [95:0]  rdo_cost,
  input  logic [53:0]  rdo_win_modes,
  input  logic         rdo_win_sq,
  input  logic         rdo_turn_valid,
  input  logic [7:0]   rdo_turn,

  output logic         rec_cand_ce,
  output logic         rec_cand_we,
  output logic [6:0]   rec_cand_addr,
  output logic [63:0]  rec_cand_wdata,
  input  logic [63:0]  rec_cand_rdata,
  output logic         rec_best_ce,
  output logic         rec_best_we,
  output logic [6:0]   rec_best_addr,
  output logic [63:0]  rec_best_wdata,
  input  logic [63:0]  rec_best_rdata,
  output logic         lvl_cand_ce,
  output logic         lvl_cand_we,
  output logic [6:0]   lvl_cand_addr,
  output logic [63:0]  lvl_cand_wdata,
  input  logic [63:0]  lvl_cand_rdata,
  output logic         lvl_best_ce,
  output logic         lvl_best_we,
  output logic [6:0]   lvl_best_addr,
  output logic [63:0]  lvl_best_wdata,
  input  logic [63:0]  lvl_best_rdata,

  output logic         rec_start,
  output logic         rec_vertical,
  input  logic         rec_rd_req,
  input  logic [4:0]   rec_rd_word,
  output logic         rec_rd_gnt,
  output logic         rec_rd_valid,
  output logic [63:0]  rec_rd_data,
  input  logic         rec_busy,
  output logic         ec_start,
  output logic [63:0]  ec_header,
  output logic [7:0]   ec_column,
  output logic [1:0]   ec_partition,
  input  logic         ec_rd_req,
  input  logic [5:0]   ec_rd_word,
  output logic         ec_rd_gnt,
  output logic         ec_rd_valid,
  output logic [63:0]  ec_rd_data,
  input  logic         ec_busy,
  input  logic         ec_packet_sent,

  input  logic         command_toggle,
  input  logic         command_clear_stats,
  input  logic         command_clear_desc,
  input  logic         command_clear_sync,
  output logic         status_busy,
  output logic         status_desc_error,
  output logic         status_sync_error,
  output logic [31:0]  cu_count,
  output logic [7:0]   turnaround_max,
  output logic [31:0]  cu_period,

  input  logic         gate_reset,
  output logic         search_enable,
  output logic         rdo_enable,
  output logic         out_enable,
  output logic         command_pending,
  output logic         busy
);

  typedef enum logic [2:0] {
    RDO_IDLE,
    RDO_LEFT,
    RDO_WAIT,
    RDO_RUN,
    RDO_HANDOFF
  } rdo_state_t;

  rdo_state_t  rdo_state;
  logic [31:0] desc_table [0:CU_SLOTS-1];
  logic [2:0]  loaded_count;
  logic        loaded;
  logic        launch;
  logic [1:0]  search_next;
  logic        search_active;
  logic        result_pending;
  logic [31:0] run_desc;
  logic        begin_rdo;
  logic        rdo_group;

  logic [4:0]  left_issue;
  logic [3:0]  left_row;
  logic        left_req;
  logic [4:0]  left_word;
  logic [1:0]  left_pipe;
  logic [63:0] out_rec_rdata;
  logic [7:0]  left_sample;

  logic [2:0]  out_rec_slot;
  logic [1:0]  out_lvl_slot;
  logic [1:0]  rec_write_index;
  logic [1:0]  lvl_write_slot;
  logic [1:0]  srch_pipe;
  logic [1:0]  rdo_pipe;
  logic [1:0]  rec_pipe;
  logic [1:0]  ec_pipe;

  logic [31:0] cost_square;
  logic [31:0] cost_hor;
  logic [31:0] cost_ver;
  logic        square_wins;
  logic        hor_wins;
  logic [1:0]  result_partition;
  logic [31:0] result_cost;
  logic [23:0] result_modes;
  logic        result_square;
  logic [7:0]  result_column;
  logic [2:0]  win_rec_slot;
  logic [1:0]  win_lvl_slot;

  logic        command_seen;
  logic        command_now;
  logic        desc_set_q;
  logic        sync_set_q;
  logic [31:0] period_count;
  logic        period_started;

  // slot descriptors
  assign loaded = cu_wr_valid & cu_wr_last;

  always_ff @(posedge clk) begin
    if (loaded) desc_table[cu_wr_addr[6:5]] <= cu_desc;
  end

  // the next search waits until the rdo has taken this result
  assign launch = ~search_active & ~result_pending & (loaded_count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_count <= '0;
      search_next <= '0;
      search_slot <= '0;
      search_active <= 1'b0;
      search_start <= 1'b0;
      result_pending <= 1'b0;
    end else begin
      loaded_count <= loaded_count + {2'b0, loaded} - {2'b0, launch};
      search_start <= launch;
      if (launch) begin
        search_slot <= search_next;
        search_next <= search_next + 2'd1;
        search_active <= 1'b1;
      end else if (search_done) begin
        search_active <= 1'b0;
      end
      if (search_done) result_pending <= 1'b1;
      else if (begin_rdo) result_pending <= 1'b0;
    end
  end

  assign search_desc = desc_table[search_slot];

  // u_cu_ram priority: beat write, search, rdo
  assign cu_ram_we = cu_wr_valid;
  assign cu_ram_ce = cu_wr_valid | srch_ram_req | rdo_ram_req;
  assign cu_ram_addr = cu_wr_valid ? cu_wr_addr : (srch_ram_req ? srch_ram_addr : rdo_ram_addr);
  assign cu_ram_wdata = cu_wr_data;
  assign srch_ram_gnt = srch_ram_req & ~cu_wr_valid;
  assign rdo_ram_gnt = rdo_ram_req & ~cu_wr_valid & ~srch_ram_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      srch_pipe <= '0;
      rdo_pipe <= '0;
    end else begin
      srch_pipe <= {srch_pipe[0], srch_ram_gnt};
      rdo_pipe <= {rdo_pipe[0], rdo_ram_gnt};
    end
  end

  assign srch_ram_rvalid = srch_pipe[1];
  assign rdo_ram_rvalid = rdo_pipe[1];

  // rdo sequencing
  assign run_desc = desc_table[rdo_slot];
  assign begin_rdo = (rdo_state == RDO_WAIT) & result_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdo_state <= RDO_IDLE;
      rdo_start <= 1'b0;
      rdo_slot <= '0;
      rdo_group <= 1'b0;
      cu_slot_release <= 1'b0;
      rec_start <= 1'b0;
      ec_start <= 1'b0;
      out_rec_slot <= '0;
      out_lvl_slot <= '0;
      rec_vertical <= 1'b0;
    end else begin
      rdo_start <= begin_rdo;
      cu_slot_release <= (rdo_state == RDO_RUN) & rdo_done;
      rec_start <= 1'b0;
      ec_start <= 1'b0;
      case (rdo_state)
        RDO_IDLE: begin
          if ((search_active | result_pending) & search_desc[DESC_LEFT]) rdo_state <= RDO_LEFT;
          else if (search_active | result_pending) rdo_state <= RDO_WAIT;
        end
        RDO_LEFT: begin
          if (left_pipe[1] & (left_row == 4'd15)) rdo_state <= RDO_WAIT;
        end
        RDO_WAIT: begin
          if (begin_rdo) begin
            rdo_state <= RDO_RUN;
            rdo_slot <= search_slot;
            rdo_group <= ~rdo_group;
          end
        end
        RDO_RUN: begin
          if (rdo_done) rdo_state <= RDO_HANDOFF;
        end
        default: begin
          if (~rec_busy & ~ec_busy) begin
            rdo_state <= RDO_IDLE;
            rec_start <= 1'b1;
            ec_start <= 1'b1;
            out_rec_slot <= win_rec_slot;
            out_lvl_slot <= win_lvl_slot;
            rec_vertical <= result_partition == PART_VER;
          end
        end
      endcase
    end
  end

  // search results are held for the whole rdo, because the next search starts at once
  always_ff @(posedge clk) begin
    if (begin_rdo) begin
      rdo_above <= search_above;
      rdo_modes <= search_modes;
    end
  end

  assign rdo_qp = run_desc[DESC_QP_LSB +: 6];
  assign rdo_lambda = run_desc[DESC_LAMBDA_LSB +: 14];
  assign rdo_avail = {run_desc[DESC_ABOVE_RIGHT], run_desc[DESC_ABOVE], run_desc[DESC_LEFT]};

  // left column from column 15 of the previous winner
  assign left_req = (rdo_state == RDO_LEFT) & (left_issue != 5'd16);
  assign left_word = rec_vertical ? {2'b11, left_issue[3:1]} : {left_issue[3:0], 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      left_issue <= '0;
      left_row <= '0;
      left_pipe <= '0;
    end else begin
      left_pipe <= {left_pipe[0], left_req};
      if (rdo_state == RDO_IDLE) left_issue <= '0;
      else if (left_req) left_issue <= left_issue + 5'd1;
      if (rdo_state == RDO_IDLE) left_row <= '0;
      else if (left_pipe[1]) left_row <= left_row + 4'd1;
    end
  end

  assign out_rec_rdata = out_rec_slot[2] ? rec_best_rdata : rec_cand_rdata;
  assign left_sample = (rec_vertical & ~left_row[0]) ? out_rec_rdata[31:24] : out_rec_rdata[63:56];

  // constant selects: yosys writes a variable-base write back as a select
  // at a negative base, which verilator reads wrongly
  always_ff @(posedge clk) begin
    for (int r = 0; r < 16; r++) begin
      if (left_pipe[1] && (left_row == 4'(r))) rdo_left[8*r +: 8] <= left_sample;
    end
  end

  // reconstruction rams alternate by cu, so the rdo writes one while the
  // previous winner is read from the other
  assign rec_write_index = (rdo_rec_part == PART_SQUARE) ? {1'b0, rdo_rec_cand} : {1'b1, rdo_rec_part[1]};

  always_comb begin
    rec_cand_we = rdo_rec_we & ~rdo_group;
    rec_best_we = rdo_rec_we & rdo_group;
    rec_cand_wdata = rdo_rec_data;
    rec_best_wdata = rdo_rec_data;
    rec_cand_ce = rec_cand_we | ((left_req | rec_rd_req) & ~out_rec_slot[2]);
    rec_best_ce = rec_best_we | ((left_req | rec_rd_req) & out_rec_slot[2]);
    rec_cand_addr = rec_cand_we ? {rec_write_index, rdo_rec_word} : {out_rec_slot[1:0], left_req ? left_word : rec_rd_word};
    rec_best_addr = rec_best_we ? {rec_write_index, rdo_rec_word} : {out_rec_slot[1:0], left_req ? left_word : rec_rd_word};
  end

  assign rec_rd_gnt = rec_rd_req & ~left_req;
  assign rec_rd_data = out_rec_rdata;

  // the square's candidates and the vertical partition take the three level
  // slots after the one being sent, and the horizontal partition reuses the
  // losing square candidate's slot, so rdo_win_sq must be valid from the
  // first horizontal level write
  always_comb begin
    case (rdo_lvl_part)
      PART_SQUARE: lvl_write_slot = out_lvl_slot + 2'd1 + {1'b0, rdo_lvl_cand};
      PART_HOR: lvl_write_slot = out_lvl_slot + 2'd1 + {1'b0, ~rdo_win_sq};
      default: lvl_write_slot = out_lvl_slot + 2'd3;
    endcase
  end

  always_comb begin
    lvl_cand_we = rdo_lvl_we & ~lvl_write_slot[1];
    lvl_best_we = rdo_lvl_we & lvl_write_slot[1];
    lvl_cand_wdata = rdo_lvl_data;
    lvl_best_wdata = rdo_lvl_data;
    lvl_cand_ce = lvl_cand_we | (ec_rd_gnt & ~out_lvl_slot[1]);
    lvl_best_ce = lvl_best_we | (ec_rd_gnt & out_lvl_slot[1]);
    lvl_cand_addr = lvl_cand_we ? {lvl_write_slot[0], rdo_lvl_word} : {out_lvl_slot[0], ec_rd_word};
    lvl_best_addr = lvl_best_we ? {lvl_write_slot[0], rdo_lvl_word} : {out_lvl_slot[0], ec_rd_word};
  end

  assign ec_rd_gnt = ec_rd_req & ~(rdo_lvl_we & (lvl_write_slot[1] == out_lvl_slot[1]));
  assign ec_rd_data = out_lvl_slot[1] ? lvl_best_rdata : lvl_cand_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_pipe <= '0;
      ec_pipe <= '0;
    end else begin
      rec_pipe <= {rec_pipe[0], rec_rd_gnt};
      ec_pipe <= {ec_pipe[0], ec_rd_gnt};
    end
  end

  assign rec_rd_valid = rec_pipe[1];
  assign ec_rd_valid = ec_pipe[1];

  // partition choice, ties to the lower code
  assign cost_square = rdo_cost[31:0];
  assign cost_hor = rdo_cost[63:32];
  assign cost_ver = rdo_cost[95:64];
  assign square_wins = (cost_square <= cost_hor) & (cost_square <= cost_ver);
  assign hor_wins = ~square_wins & (cost_hor <= cost_ver);

  always_ff @(posedge clk) begin
    if ((rdo_state == RDO_RUN) & rdo_done) begin
      result_square <= rdo_win_sq;
      result_column <= run_desc[DESC_COL_LSB +: 8];
      if (square_wins) begin
        result_partition <= PART_SQUARE;
        result_cost <= cost_square;
        result_modes <= {18'b0, rdo_win_modes[5:0]};
      end else if (hor_wins) begin
        result_partition <= PART_HOR;
        result_cost <= cost_hor;
        result_modes <= rdo_win_modes[29:6];
      end else begin
        result_partition <= PART_VER;
        result_cost <= cost_ver;
        result_modes <= rdo_win_modes[53:30];
      end
    end
  end

  always_comb begin
    case (result_partition)
      PART_SQUARE: begin
        win_rec_slot = {rdo_group, 1'b0, result_square};
        win_lvl_slot = out_lvl_slot + 2'd1 + {1'b0, result_square};
      end
      PART_HOR: begin
        win_rec_slot = {rdo_group, 2'd2};
        win_lvl_slot = out_lvl_slot + 2'd1 + {1'b0, ~result_square};
      end
      default: begin
        win_rec_slot = {rdo_group, 2'd3};
        win_lvl_slot = out_lvl_slot + 2'd3;
      end
    endcase
  end

  assign ec_header = {result_cost, result_modes, 6'b0, result_partition};
  assign ec_column = result_column;
  assign ec_partition = result_partition;

  // a command acts at the first engine edge after its register write, and a
  // bit set at the write's own edge is kept as a clear at that edge would keep it
  assign command_now = command_toggle ^ command_seen;

  always_ff @(posedge clk) begin
    command_seen <= command_toggle;
  end

  // packets sent are counted one edge late, because ec_ready reaches the count
  // from the east edge with half the cycle gone. the register holds the count
  // without the last edge's packet, and the read value adds it back, so
  // CU_COUNT reads exactly as if counted at that edge
  logic [31:0] count_base;
  logic        packet_late;

  assign cu_count = count_base + {31'b0, packet_late};

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_set_q <= 1'b0;
      sync_set_q <= 1'b0;
      status_desc_error <= 1'b0;
      status_sync_error <= 1'b0;
      count_base <= '0;
      packet_late <= 1'b0;
      turnaround_max <= '0;
    end else begin
      desc_set_q <= cu_desc_error;
      sync_set_q <= cu_sync_error;
      status_desc_error <= (status_desc_error & ~(command_now & command_clear_desc & ~desc_set_q)) | cu_desc_error;
      status_sync_error <= (status_sync_error & ~(command_now & command_clear_sync & ~sync_set_q)) | cu_sync_error;
      packet_late <= ec_packet_sent;
      if (command_now & command_clear_stats) begin
        count_base <= '0;
        turnaround_max <= rdo_turn_valid ? rdo_turn : 8'd0;
      end else begin
        count_base <= cu_count;
        if (rdo_turn_valid & (rdo_turn > turnaround_max)) turnaround_max <= rdo_turn;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      period_count <= '0;
      period_started <= 1'b0;
      cu_period <= '0;
    end else if (rdo_start) begin
      period_count <= 32'd1;
      period_started <= 1'b1;
      if (period_started) cu_period <= period_count;
    end else begin
      period_count <= period_count + 32'd1;
    end
  end

  assign status_busy = cu_held | (rdo_state != RDO_IDLE) | rec_busy | ec_busy;

  // clock enables
  assign search_enable = gate_reset | search_active;
  assign rdo_enable = gate_reset | (rdo_state == RDO_RUN);
  assign out_enable = gate_reset | rec_start | rec_busy | ec_busy;
  assign busy = (loaded_count != 3'd0) | search_active | result_pending | (rdo_state != RDO_IDLE) | rec_start | rec_busy | ec_busy;
  assign command_pending = command_now;

endmodule
