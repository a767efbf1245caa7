module imd_above_in
  import imd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         awake,

  input  logic         above_valid,
  output logic         above_ready,
  input  logic [7:0]   above_col,
  input  logic         above_half,
  input  logic [63:0]  above_data,

  input  logic         line_rd_req,
  input  logic [7:0]   line_rd_col,
  output logic         line_rd_gnt,
  output logic         line_rd_valid,
  output logic [127:0] line_rd_data,

  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata,

  output logic         busy
);

  logic                  accept;
  logic                  ready_q;
  logic                  complete;
  logic                  low_valid;
  logic [63:0]           low_data;
  logic [63:0]           high_data;
  logic [7:0]            word_col;
  logic                  word_pending;
  logic                  pending_next;
  logic                  write_now;
  logic [LINE_WORDS-1:0] written;
  logic                  wr_flag_q;
  logic                  wr_look_ok;
  logic                  rd_flag_q;
  logic                  rd_look_ok;
  logic                  wr_flag;
  logic                  rd_flag;
  logic [1:0]            read_pipe;

  assign accept = above_valid & above_ready;
  assign complete = accept & above_half & low_valid;

  // word assembly
  always_ff @(posedge clk) begin
    if (accept & ~above_half) low_data <= above_data;
  end

  always_ff @(posedge clk) begin
    if (complete) high_data <= above_data;
  end

  // the column loads with each beat, so its flag is looked up from the low beat on
  always_ff @(posedge clk) begin
    if (accept) word_col <= above_col;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid <= 1'b0;
      word_pending <= 1'b0;
    end else begin
      if (accept) low_valid <= ~above_half;
      word_pending <= pending_next;
    end
  end

  assign pending_next = (word_pending & ~write_now) | complete;

  always_ff @(posedge clk) begin
    if (rst) ready_q <= 1'b1;
    else ready_q <= ~pending_next;
  end

  assign above_ready = ready_q & awake;

  // written flags, a column outside the line reading as unwritten. both
  // lookups are registered and corrected for the flag update at their edge,
  // so the write and the grant wait on flops only. a request is held with
  // its column until granted, so its lookup is valid from its second cycle.
  // the lookups are indexed reads, because a loop of compares was mapped as a
  // chain of 240 cells (2.1 ns after placement in run r05)
  assign wr_flag = (word_col < 8'(LINE_WORDS)) & written[word_col];
  assign rd_flag = (line_rd_col < 8'(LINE_WORDS)) & written[line_rd_col];

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_flag_q <= 1'b0;
      rd_flag_q <= 1'b0;
      rd_look_ok <= 1'b0;
      wr_look_ok <= 1'b0;
    end else begin
      wr_flag_q <= wr_flag & ~(line_rd_gnt & (line_rd_col == word_col));
      rd_flag_q <= (rd_flag | (write_now & (word_col == line_rd_col))) & ~line_rd_gnt;
      rd_look_ok <= line_rd_req & ~line_rd_gnt;
      wr_look_ok <= ~accept | (above_col == word_col);
    end
  end

  assign write_now = word_pending & wr_look_ok & ~wr_flag_q;
  assign line_rd_gnt = line_rd_req & rd_look_ok & rd_flag_q & ~write_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      for (int i = 0; i < LINE_WORDS; i++) begin
        if (write_now & (word_col == 8'(i))) written[i] <= 1'b1;
        else if (line_rd_gnt & (line_rd_col == 8'(i))) written[i] <= 1'b0;
      end
    end
  end

  // line ram port
  assign ram_ce = write_now | line_rd_gnt;
  assign ram_we = write_now;
  assign ram_addr = write_now ? word_col : line_rd_col;
  assign ram_wdata = {high_data, low_data};

  always_ff @(posedge clk) begin
    if (rst) read_pipe <= '0;
    else read_pipe <= {read_pipe[0], line_rd_gnt};
  end

  assign line_rd_valid = read_pipe[1];
  assign line_rd_data = ram_rdata;
  assign busy = word_pending;

endmodule
