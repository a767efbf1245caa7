`timescale 1ns/1ps

module grison_imd_tb;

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

  grison_imd dut (.*);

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

endmodule
