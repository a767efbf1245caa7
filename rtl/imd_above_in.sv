module imd_above_in
  import imd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_pin,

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
  logic                  complete;
  logic                  low_valid;
  logic [63:0]           low_data;
  logic [63:0]           high_data;
  logic [7:0]            word_col;
  logic                  word_pending;
  logic                  pending_next;
  logic                  write_now;
  logic [LINE_WORDS-1:0] written;
  logic                  write_blocked;
  logic                  read_allowed;
  logic [1:0]            read_pipe;

  assign accept = above_valid & above_ready;
  assign complete = accept & above_half & low_valid;

  // word assembly
  always_ff @(posedge clk) begin
    if (accept & ~above_half) low_data <= above_data;
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      high_data <= above_data;
      word_col <= above_col;
    end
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
    if (!rst_n_pin) above_ready <= 1'b0;
    else if (rst) above_ready <= 1'b1;
    else above_ready <= ~pending_next;
  end

  // written flags, a column outside the line reading as unwritten
  always_comb begin
    write_blocked = 1'b0;
    read_allowed = 1'b0;
    for (int i = 0; i < LINE_WORDS; i++) begin
      if (word_col == 8'(i)) write_blocked = written[i];
      if (line_rd_col == 8'(i)) read_allowed = written[i];
    end
  end

  assign write_now = word_pending & ~write_blocked;
  assign line_rd_gnt = line_rd_req & read_allowed & ~write_now;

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
