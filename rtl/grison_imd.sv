module grison_imd #(
  parameter int LANES = 8
) (
  // core clock and reset
  input  logic        clk_core,
  input  logic        rst_core_n,

  // cu in
  input  logic        cu_valid,
  output logic        cu_ready,
  input  logic        cu_first,
  input  logic [63:0] cu_data,
  input  logic [31:0] cu_desc,

  // row above in
  input  logic        above_valid,
  output logic        above_ready,
  input  logic [7:0]  above_col,
  input  logic        above_half,
  input  logic [63:0] above_data,

  // reconstruction out
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic        rec_last,
  output logic [63:0] rec_data,

  // entropy coder out
  output logic        ec_valid,
  input  logic        ec_ready,
  output logic [63:0] ec_data,
  output logic [15:0] ec_side,

  // configuration
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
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

  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
