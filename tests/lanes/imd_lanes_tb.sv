`timescale 1ns/1ps

module imd_lanes_tb #(
  parameter int LANES = 8
);

  logic        clk_core;
  logic        rst_core_n;
  logic        cu_valid;
  logic        cu_ready;
  logic        cu_first;
  logic [63:0] cu_data;
  logic [31:0] cu_desc;
  logic        above_valid;
  logic        above_ready;
  logic [7:0]  above_col;
  logic        above_half;
  logic [63:0] above_data;
  logic        rec_valid;
  logic        rec_ready;
  logic        rec_last;
  logic [63:0] rec_data;
  logic        ec_valid;
  logic        ec_ready;
  logic [63:0] ec_data;
  logic [15:0] ec_side;
  logic        clk_cfg;
  logic        rst_cfg_n;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [11:0] cfg_araddr;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  grison_imd #(.LANES(LANES)) dut (.*);

  imd_tb_harness harness (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .cu_valid(cu_valid),
    .cu_ready(cu_ready),
    .cu_first(cu_first),
    .cu_data(cu_data),
    .cu_desc(cu_desc),
    .above_valid(above_valid),
    .above_ready(above_ready),
    .above_col(above_col),
    .above_half(above_half),
    .above_data(above_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_last(rec_last),
    .rec_data(rec_data),
    .ec_valid(ec_valid),
    .ec_ready(ec_ready),
    .ec_data(ec_data),
    .ec_side(ec_side),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in)
  );

  // strip turnaround at the rdo predictor, from the edge of the last forward row of a strip's second
  // candidate to the edge of the first forward row of the next strip of the same partition
  localparam int STRIP_ROWS_PER_CU = 64;
  localparam int TURNS_PER_CU = 6;

  int rows_total = 0;
  int probe_max = 0;
  int probe_count = 0;
  int probe_errors = 0;
  longint last_row_edge = -1;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      last_row_edge = -1;
    end else if (dut.u_pred_rdo.pred_row_valid === 1'b1 && dut.u_pred_rdo.tok_kind == 2'd0
                 && dut.u_pred_rdo.tok_shape != 2'd0) begin
      rows_total = rows_total + 1;
      if (!dut.u_pred_rdo.tok_cand && dut.u_pred_rdo.tok_index == 4'd0 && dut.u_pred_rdo.tok_strip != 2'd0) begin
        if (last_row_edge < 0) begin
          $display("LANES FAIL strip %0d started with no earlier strip", dut.u_pred_rdo.tok_strip);
          probe_errors = probe_errors + 1;
        end else begin
          probe_count = probe_count + 1;
          if (int'(harness.core_edge - last_row_edge) > probe_max)
            probe_max = int'(harness.core_edge - last_row_edge);
        end
      end
      if (dut.u_pred_rdo.tok_cand && dut.u_pred_rdo.tok_index == 4'd3)
        last_row_edge = harness.core_edge;
    end
  end

  final begin
    string verdict;
    verdict = "PASS";
    if (harness.errors != 0 || probe_errors != 0)
      verdict = "FAIL";
    if (harness.figure_lanes == 0) begin
      $display("LANES FAIL the workload run stopped before its figures");
      verdict = "FAIL";
    end else begin
      if (harness.figure_lanes != LANES) begin
        $display("LANES FAIL CAPABILITY gives %0d lanes, the build has %0d", harness.figure_lanes, LANES);
        verdict = "FAIL";
      end
      if (harness.figure_cycles_per_cu * LANES > 9216 || harness.figure_cycles_per_cu == 0) begin
        $display("LANES FAIL %0d cycles per CU at %0d lanes", harness.figure_cycles_per_cu, LANES);
        verdict = "FAIL";
      end
      if (rows_total != STRIP_ROWS_PER_CU * harness.num_cu || probe_count != TURNS_PER_CU * harness.num_cu) begin
        $display("LANES FAIL %0d strip prediction rows and %0d turnarounds for %0d CUs, expected %0d and %0d", rows_total,
                 probe_count, harness.num_cu, STRIP_ROWS_PER_CU * harness.num_cu, TURNS_PER_CU * harness.num_cu);
        verdict = "FAIL";
      end
      if (probe_max != harness.figure_turnaround_max || probe_max > 28 || probe_count == 0) begin
        $display("LANES FAIL turnaround %0d at the probe over %0d strips, TURNAROUND_MAX reads %0d", probe_max,
                 probe_count, harness.figure_turnaround_max);
        verdict = "FAIL";
      end
    end
    $display("LANES %s lanes %0d cycles_per_cu %0d turnaround_max %0d probe %0d", verdict, LANES,
             harness.figure_cycles_per_cu, harness.figure_turnaround_max, probe_max);
  end

endmodule
