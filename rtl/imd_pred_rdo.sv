module imd_pred_rdo (
  input  logic         clk,
  input  logic         rst,

  // stage start
  input  logic         rdo_start,
  input  logic [2:0]   rdo_avail,
  input  logic [263:0] rdo_above,
  input  logic [127:0] rdo_left,
  input  logic [107:0] rdo_modes,
  input  logic [4:0]   orig_rows,

  // winning edge of the strip just compared
  input  logic         strip_done,
  input  logic [127:0] strip_edge,

  // token four cycles ahead of its prediction row
  output logic         lead_valid,
  output logic [1:0]   lead_kind,
  output logic [1:0]   lead_shape,
  output logic [3:0]   lead_index,

  // token one cycle ahead
  output logic         early_valid,
  output logic [1:0]   early_kind,
  output logic [1:0]   early_shape,
  output logic [1:0]   early_strip,
  output logic [3:0]   early_index,

  // token with its prediction row
  output logic         pred_row_valid,
  output logic [1:0]   tok_kind,
  output logic [1:0]   tok_shape,
  output logic [1:0]   tok_strip,
  output logic         tok_cand,
  output logic [3:0]   tok_index,
  output logic [1:0]   tok_sec,
  output logic [127:0] pred_row,

  output logic         rdo_turn_valid,
  output logic [7:0]   rdo_turn
);

  // token kinds
  localparam logic [1:0] KIND_FWD = 2'd0;
  localparam logic [1:0] KIND_COL = 2'd1;
  localparam logic [1:0] KIND_INV = 2'd2;
  localparam logic [1:0] KIND_REC = 2'd3;

  // strip schedule: reconstruction rows of the first candidate start this
  // many cycles after its first forward row, horizontal and vertical
  localparam int REC_HOR = 18;
  localparam int REC_VER = 21;

  typedef enum logic [3:0] {
    SEQ_IDLE,
    SEQ_LOAD,
    SQ_FWD,
    SQ_COL,
    SQ_REC,
    SQ_LAST,
    STRIP_RUN,
    STRIP_WAIT,
    SEQ_END
  } seq_state_t;

  seq_state_t  state;
  logic [1:0]  shape;
  logic [1:0]  strip;
  logic [6:0]  step;
  logic [5:0]  wait_count;
  logic        issue;
  logic [1:0]  issue_kind;
  logic        issue_cand;
  logic [3:0]  issue_index;
  logic        square_b;
  logic [6:0]  rec_step;
  logic [1:0]  next_shape;
  logic [1:0]  next_strip;
  logic [1:0]  follow_shape;
  logic [1:0]  follow_strip;
  logic        load_ref;
  logic        strip_release;
  logic        busy;

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEQ_IDLE;
    end else begin
      case (state)
        SEQ_IDLE: if (rdo_start) state <= SEQ_LOAD;
        SEQ_LOAD: state <= SQ_FWD;
        SQ_FWD: if (step == 7'd15 && issue) state <= SQ_COL;
        SQ_COL: if (step == 7'd72) state <= SQ_REC;
        SQ_REC: begin
          if (step == 7'd31 && wait_count == 6'd0 && square_b) state <= SQ_LAST;
          else if (step == 7'd31 && wait_count == 6'd0) state <= SQ_COL;
        end
        SQ_LAST: if (wait_count == 6'd0) state <= STRIP_RUN;
        STRIP_RUN: if (step == 7'(REC_VER + 7) || (shape == 2'd1 && step == 7'(REC_HOR + 7))) state <= STRIP_WAIT;
        STRIP_WAIT: begin
          if (strip_done && strip == 2'd3 && shape == 2'd2) state <= SEQ_END;
          else if (strip_done) state <= STRIP_RUN;
        end
        SEQ_END: state <= SEQ_IDLE;
        default: state <= SEQ_IDLE;
      endcase
    end
  end

  // step counters; waits let the store settle between square passes
  always_ff @(posedge clk) begin
    case (state)
      SEQ_IDLE: begin
        step <= '0;
        wait_count <= '0;
        square_b <= 1'b0;
        shape <= 2'd0;
        strip <= 2'd0;
      end
      SQ_FWD: begin
        if (issue) step <= (step == 7'd15) ? 7'd0 : step + 7'd1;
        wait_count <= 6'd5;
      end
      SQ_COL: begin
        if (wait_count != 6'd0) begin
          wait_count <= wait_count - 6'd1;
        end else begin
          step <= (step == 7'd72) ? 7'd0 : step + 7'd1;
          wait_count <= (step == 7'd72) ? 6'd9 : 6'd0;
        end
      end
      SQ_REC: begin
        if (wait_count != 6'd0) begin
          wait_count <= wait_count - 6'd1;
        end else begin
          step <= (step == 7'd31) ? 7'd0 : step + 7'd1;
          wait_count <= (step == 7'd31) ? 6'd5 : 6'd0;
          if (step == 7'd31) square_b <= 1'b1;
        end
      end
      SQ_LAST: begin
        wait_count <= wait_count - 6'd1;
        if (wait_count == 6'd0) shape <= 2'd1;
      end
      STRIP_RUN: step <= step + 7'd1;
      STRIP_WAIT: begin
        step <= 7'd2;
        if (strip_done) begin
          strip <= strip + 2'd1;
          if (strip == 2'd3) shape <= 2'd2;
        end
      end
      default: ;
    endcase
  end

  assign strip_release = (state == STRIP_WAIT) && strip_done && !(strip == 2'd3 && shape == 2'd2);

  assign rec_step = step - ((shape == 2'd1) ? 7'(REC_HOR) : 7'(REC_VER));

  // token issue
  always_comb begin
    issue = 1'b0;
    issue_kind = KIND_FWD;
    issue_cand = 1'b0;
    issue_index = '0;
    case (state)
      // a row waits for its originals
      SQ_FWD: begin
        issue = ({2'b00, orig_rows} > step);
        issue_index = step[3:0];
      end
      // forward columns every fourth cycle, at the rate of the level
      // writes; each inverse column follows six slots later, in the slot's
      // second cycle, once its dequantized column and the corner are stored
      SQ_COL: begin
        issue_cand = square_b;
        if (step < 7'd64 && step[1:0] == 2'd0) begin
          issue = (wait_count == 6'd0);
          issue_kind = KIND_COL;
          issue_index = step[5:2];
        end else if (step >= 7'd25 && step < 7'd64 && step[1:0] == 2'd1) begin
          issue = 1'b1;
          issue_kind = KIND_INV;
          issue_index = step[5:2] - 4'd6;
        end else if (step >= 7'd67) begin
          issue = 1'b1;
          issue_kind = KIND_INV;
          issue_index = 4'(step - 7'd57);
        end
      end
      // the second candidate's forward rows go between the first one's
      // reconstruction rows, each behind the read of its store row
      SQ_REC: begin
        issue = (wait_count == 6'd0) && (!square_b || !step[0]);
        issue_kind = step[0] ? KIND_FWD : KIND_REC;
        issue_cand = step[0] | square_b;
        issue_index = step[4:1];
      end
      STRIP_RUN: begin
        if (step < 7'd8) begin
          issue = 1'b1;
          issue_cand = step[2];
          issue_index = {2'b0, step[1:0]};
        end else if (rec_step < 7'd8) begin
          issue = 1'b1;
          issue_kind = KIND_REC;
          issue_cand = rec_step[2];
          issue_index = {2'b0, ~rec_step[1:0]};
        end
      end
      // row 0 of the next strip waits in the first stage and is released
      // by the comparison, which issues row 1 in the same cycle
      STRIP_WAIT: begin
        issue = strip_release;
        issue_index = {3'd0, strip_done};
      end
      default: ;
    endcase
  end

  // unit of the token
  logic       issue_shape_sq;
  logic [1:0] issue_shape;
  logic [1:0] issue_strip;

  assign issue_shape_sq = (state == SQ_FWD) || (state == SQ_COL) || (state == SQ_REC);
  assign issue_shape = issue_shape_sq ? 2'd0 : next_shape;
  assign issue_strip = next_strip;

  // candidate modes and the secondary transform flags
  logic [3:0] follow_pu;
  logic [5:0] issue_mode;
  logic       unit_left;
  logic       unit_above;
  logic [1:0] issue_sec;

  // row 0 of a strip is issued before its comparison ends, so its mode
  // comes from a register loaded while the strip before runs
  logic [11:0] unit_modes;
  logic [5:0]  follow_mode;

  always_comb begin
    case (follow_shape)
      2'd1: follow_pu = 4'd1 + {2'b0, follow_strip};
      2'd2: follow_pu = 4'd5 + {2'b0, follow_strip};
      default: follow_pu = 4'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (busy) follow_mode <= rdo_modes[12 * follow_pu +: 6];
  end

  always_comb begin
    issue_mode = issue_cand ? unit_modes[11:6] : unit_modes[5:0];
    if (state == STRIP_WAIT) issue_mode = follow_mode;
    unit_left = rdo_avail[0] || (issue_shape == 2'd2 && issue_strip != 2'd0);
    unit_above = rdo_avail[1] || (issue_shape == 2'd1 && issue_strip != 2'd0);
    issue_sec[0] = (issue_mode <= 6'd23) && unit_above;
    issue_sec[1] = ((issue_mode <= 6'd2) || (issue_mode >= 6'd13)) && unit_left;
  end

  // reference line of the unit, EP[-32..32]
  logic [7:0]   above [33];
  logic [7:0]   left [16];
  logic [7:0]   edge_in [16];
  logic [7:0]   build [65];
  logic [7:0]   corner;

  // E[0] of the square and of the first strips. rdo_above[0] is the corner that the search
  // resolved; with left available and above not, that is the left neighbour's original sample,
  // and this stage takes its final reconstruction at row 0 instead
  always_comb begin
    for (int k = 0; k < 33; k++) above[k] = rdo_above[8 * k +: 8];
    for (int k = 0; k < 16; k++) left[k] = rdo_avail[0] ? rdo_left[8 * k +: 8] : 8'd128;
    corner = (rdo_avail[0] && !rdo_avail[1]) ? left[0] : above[0];
    for (int k = 0; k < 16; k++) edge_in[k] = strip_edge[8 * k +: 8];
  end

  // next unit, kept off strip_done, which only enables the load
  assign follow_shape = (strip == 2'd3) ? 2'd2 : shape;
  assign follow_strip = strip + 2'd1;

  always_comb begin
    next_shape = shape;
    next_strip = strip;
    if (state == SQ_LAST) begin
      next_shape = 2'd1;
      next_strip = 2'd0;
    end else if (state == STRIP_WAIT) begin
      next_shape = follow_shape;
      next_strip = follow_strip;
    end
  end

  assign load_ref = (state == SEQ_LOAD) || (state == SQ_LAST && wait_count == 6'd0) || (state == STRIP_WAIT && strip_done);

  always_comb begin
    for (int k = 0; k < 65; k++) build[k] = 8'd128;
    case (next_shape)
      2'd1: begin
        for (int k = 1; k <= 32; k++) begin
          if (next_strip == 2'd0) build[32 + k] = above[k];
          else if (k <= 16) build[32 + k] = edge_in[k - 1];
          else build[32 + k] = edge_in[15];
        end
        for (int k = 1; k <= 32; k++) begin
          if (k <= 4) build[32 - k] = left[4 * next_strip + 2'(k - 1)];
          else if (k <= 8 && next_strip != 2'd3 && rdo_avail[0]) build[32 - k] = rdo_left[8 * (4 * next_strip + 4'(k - 1)) +: 8];
          else if (k <= 8) build[32 - k] = left[4 * next_strip + 2'd3];
          else build[32 - k] = build[24];
        end
        if (next_strip == 2'd0) build[32] = corner;
        else if (rdo_avail[0]) build[32] = left[4 * next_strip - 4'd1];
        else build[32] = edge_in[0];
      end
      2'd2: begin
        for (int k = 1; k <= 32; k++) begin
          if (k <= 8) build[32 + k] = above[4 * next_strip + k];
          else build[32 + k] = above[4 * next_strip + 8];
        end
        for (int k = 1; k <= 32; k++) begin
          if (next_strip == 2'd0) build[32 - k] = left[(k <= 16) ? k - 1 : 15];
          else build[32 - k] = edge_in[(k <= 16) ? k - 1 : 15];
        end
        if (next_strip == 2'd0) build[32] = corner;
        else if (rdo_avail[1]) build[32] = above[4 * next_strip];
        else build[32] = edge_in[0];
      end
      default: begin
        build[32] = corner;
        for (int k = 1; k <= 32; k++) build[32 + k] = above[k];
        for (int k = 1; k <= 32; k++) build[32 - k] = left[(k <= 16) ? k - 1 : 15];
      end
    endcase
  end

  // reference registers, loaded once a unit
  logic [519:0] ref_line;
  logic [1:0]   ref_shape;
  logic         ref_left;
  logic         ref_above;
  logic [3:0]   unit_pu;

  always_comb begin
    case (next_shape)
      2'd1: unit_pu = 4'd1 + {2'b0, next_strip};
      2'd2: unit_pu = 4'd5 + {2'b0, next_strip};
      default: unit_pu = 4'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (load_ref) begin
      for (int k = 0; k < 65; k++) ref_line[8 * k +: 8] <= build[k];
      ref_shape <= next_shape;
      unit_modes <= rdo_modes[12 * unit_pu +: 12];
      ref_left <= rdo_avail[0] || (next_shape == 2'd2 && next_strip != 2'd0);
      ref_above <= rdo_avail[1] || (next_shape == 2'd1 && next_strip != 2'd0);
    end
  end

  // token pipe, stage 0 is the cycle after issue
  logic [4:0] pipe_valid;
  logic [1:0] pipe_kind [5];
  logic [1:0] pipe_shape [5];
  logic [1:0] pipe_strip [5];
  logic       pipe_cand [5];
  logic [3:0] pipe_index [5];
  logic [1:0] pipe_sec [5];

  assign busy = (state != SEQ_IDLE) || (pipe_valid != 5'd0);

  always_ff @(posedge clk) begin
    if (rst) pipe_valid <= '0;
    else pipe_valid <= {pipe_valid[3:1], pipe_valid[0] || strip_release, issue};
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      pipe_kind[0] <= issue_kind;
      pipe_shape[0] <= issue_shape;
      pipe_strip[0] <= issue_strip;
      pipe_cand[0] <= issue_cand;
      pipe_index[0] <= issue_index;
      pipe_sec[0] <= issue_sec;
      for (int s = 1; s < 5; s++) begin
        pipe_kind[s] <= pipe_kind[s - 1];
        pipe_shape[s] <= pipe_shape[s - 1];
        pipe_strip[s] <= pipe_strip[s - 1];
        pipe_cand[s] <= pipe_cand[s - 1];
        pipe_index[s] <= pipe_index[s - 1];
        pipe_sec[s] <= pipe_sec[s - 1];
      end
    end
  end

  assign lead_valid = pipe_valid[0] || strip_release;
  assign lead_kind = pipe_kind[0];
  assign lead_shape = pipe_shape[0];
  assign lead_index = pipe_index[0];

  assign early_valid = pipe_valid[3];
  assign early_kind = pipe_kind[3];
  assign early_shape = pipe_shape[3];
  assign early_strip = pipe_strip[3];
  assign early_index = pipe_index[3];

  assign pred_row_valid = pipe_valid[4];
  assign tok_kind = pipe_kind[4];
  assign tok_shape = pipe_shape[4];
  assign tok_strip = pipe_strip[4];
  assign tok_cand = pipe_cand[4];
  assign tok_index = pipe_index[4];
  assign tok_sec = pipe_sec[4];

  // prediction: the line enters a cycle after issue
  logic [5:0] line_mode;
  logic       line_column;
  logic [1:0] line_shape;
  logic [3:0] line_index;

  always_ff @(posedge clk) begin
    if (busy) begin
      line_mode <= issue_mode;
      line_column <= (issue_shape == 2'd2);
      line_shape <= issue_shape;
      line_index <= issue_index;
    end
  end

  logic signed [9:0]  bilinear_t;
  logic [7:0]         dc;
  logic [12:0]        plane_a;
  logic signed [12:0] plane_b;
  logic signed [12:0] plane_c;

  imd_pred_params u_params (
    .clk(clk),
    .en(busy),
    .ref_line(ref_line),
    .shape(ref_shape),
    .avail_left(ref_left),
    .avail_above(ref_above),
    .bilinear_t(bilinear_t),
    .dc(dc),
    .plane_a(plane_a),
    .plane_b(plane_b),
    .plane_c(plane_c)
  );

  imd_pred_row #(
    .N(16)
  ) u_row (
    .clk(clk),
    .en(busy),
    .mode(line_mode),
    .column(line_column),
    .line(line_index),
    .first(4'd0),
    .shape(line_shape),
    .ref_line(ref_line),
    .bilinear_t(bilinear_t),
    .dc(dc),
    .plane_a(plane_a),
    .plane_b(plane_b),
    .plane_c(plane_c),
    .pred(pred_row)
  );

  // strip turnaround, from the last forward row of a strip's second
  // candidate to the first forward row of the next strip
  logic [7:0] turn_count;
  logic       turn_run;
  logic       row_fwd;

  assign row_fwd = pred_row_valid && (tok_kind == KIND_FWD) && (tok_shape != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_run <= 1'b0;
      rdo_turn_valid <= 1'b0;
    end else begin
      rdo_turn_valid <= 1'b0;
      if (row_fwd && tok_cand && tok_index == 4'd3) begin
        turn_run <= (tok_strip != 2'd3);
        turn_count <= 8'd0;
      end else if (row_fwd && !tok_cand && tok_index == 4'd0 && turn_run) begin
        turn_run <= 1'b0;
        rdo_turn_valid <= 1'b1;
        rdo_turn <= turn_count + 8'd1;
      end else if (turn_run) begin
        turn_count <= turn_count + 8'd1;
      end
    end
  end

endmodule
