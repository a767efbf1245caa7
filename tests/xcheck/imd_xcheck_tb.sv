`timescale 1ns/1ps

module imd_xcheck_tb;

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

  // vectors of one CU
  logic [95:0] cu_mem [0:31];
  logic [79:0] above_mem [0:15];
  logic [31:0] count_mem [0:1];

  int errors;
  int checked;
  int rec_beats;
  int ec_beats;
  bit core_checking;
  bit cfg_checking;

  // clk_cfg is clk_core divided by two, rising edges aligned
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #0.5;
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #0.5;
      clk_core = 1'b0;
    end
  end

  task automatic unknown(input string name);
    errors = errors + 1;
    if (errors <= 20)
      $display("XCHECK FAIL %0t ps: %s is unknown", $time, name);
  endtask

  // control outputs after reset, with last and responses checked while their valid is 1
  always @(posedge clk_core) begin
    if (core_checking) begin
      checked = checked + 1;
      if ($isunknown(cu_ready))
        unknown("cu_ready");
      if ($isunknown(above_ready))
        unknown("above_ready");
      if ($isunknown(rec_valid))
        unknown("rec_valid");
      if ($isunknown(ec_valid))
        unknown("ec_valid");
      if (rec_valid === 1'b1 && $isunknown(rec_last))
        unknown("rec_last");
      if (ec_valid === 1'b1 && $isunknown(ec_side[6:0]))
        unknown("ec_side type, unit or last");
      if (rec_valid === 1'b1 && rec_ready)
        rec_beats = rec_beats + 1;
      if (ec_valid === 1'b1 && ec_ready)
        ec_beats = ec_beats + 1;
    end
    if (!rst_core_n)
      core_checking = 1'b1;
  end

  always @(posedge clk_cfg) begin
    if (cfg_checking) begin
      if ($isunknown(cfg_awready))
        unknown("cfg_awready");
      if ($isunknown(cfg_wready))
        unknown("cfg_wready");
      if ($isunknown(cfg_arready))
        unknown("cfg_arready");
      if ($isunknown(cfg_bvalid))
        unknown("cfg_bvalid");
      if ($isunknown(cfg_rvalid))
        unknown("cfg_rvalid");
      if (cfg_bvalid === 1'b1 && $isunknown(cfg_bresp))
        unknown("cfg_bresp");
      if (cfg_rvalid === 1'b1 && $isunknown(cfg_rresp))
        unknown("cfg_rresp");
    end
    if (!rst_cfg_n)
      cfg_checking = 1'b1;
  end

  task automatic cfg_cycle();
    @(posedge clk_cfg);
    #0.25;
  endtask

  task automatic core_cycle();
    @(posedge clk_core);
    #0.25;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    int wait_cycles;
    cfg_awvalid = 1'b1;
    cfg_awaddr = addr;
    cfg_wvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    wait_cycles = 0;
    while (!(cfg_awready === 1'b1 && cfg_wready === 1'b1) && wait_cycles < 50) begin
      cfg_cycle();
      wait_cycles = wait_cycles + 1;
    end
    cfg_cycle();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    wait_cycles = 0;
    while (cfg_bvalid !== 1'b1 && wait_cycles < 50) begin
      cfg_cycle();
      wait_cycles = wait_cycles + 1;
    end
    cfg_cycle();
  endtask

  task automatic axi_read(input logic [11:0] addr);
    int wait_cycles;
    cfg_arvalid = 1'b1;
    cfg_araddr = addr;
    wait_cycles = 0;
    while (cfg_arready !== 1'b1 && wait_cycles < 50) begin
      cfg_cycle();
      wait_cycles = wait_cycles + 1;
    end
    cfg_cycle();
    cfg_arvalid = 1'b0;
    wait_cycles = 0;
    while (cfg_rvalid !== 1'b1 && wait_cycles < 50) begin
      cfg_cycle();
      wait_cycles = wait_cycles + 1;
    end
    cfg_cycle();
  endtask

  task automatic send_beat_cu(input int beat);
    int wait_cycles;
    cu_valid = 1'b1;
    cu_first = (beat == 0);
    cu_data = cu_mem[beat][63:0];
    cu_desc = cu_mem[beat][95:64];
    core_cycle();
    wait_cycles = 0;
    while (cu_ready !== 1'b1 && wait_cycles < 2000) begin
      core_cycle();
      wait_cycles = wait_cycles + 1;
    end
    cu_valid = 1'b0;
  endtask

  task automatic send_beat_above(input int beat);
    int wait_cycles;
    above_valid = 1'b1;
    above_half = above_mem[beat][72];
    above_col = above_mem[beat][71:64];
    above_data = above_mem[beat][63:0];
    core_cycle();
    wait_cycles = 0;
    while (above_ready !== 1'b1 && wait_cycles < 2000) begin
      core_cycle();
      wait_cycles = wait_cycles + 1;
    end
    above_valid = 1'b0;
  endtask

  initial begin
    errors = 0;
    checked = 0;
    rec_beats = 0;
    ec_beats = 0;
    core_checking = 1'b0;
    cfg_checking = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    cu_valid = 1'b0;
    cu_first = 1'b0;
    cu_data = '0;
    cu_desc = '0;
    above_valid = 1'b0;
    above_col = '0;
    above_half = 1'b0;
    above_data = '0;
    rec_ready = 1'b1;
    ec_ready = 1'b1;
    cfg_awvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1'b1;
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    cfg_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    count_mem[0] = 'x;
    $readmemh("tests/cases/single_count.hex", count_mem);
    $readmemh("tests/cases/single_cu.hex", cu_mem);
    $readmemh("tests/cases/single_above.hex", above_mem);
    if (count_mem[0] !== 32'd1 || $isunknown(cu_mem[31]) || $isunknown(above_mem[count_mem[1] - 1])) begin
      $display("XCHECK FAIL the single vector set in tests/cases is missing or not one CU");
      $finish;
    end

    // both resets, then idle
    repeat (8) cfg_cycle();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (100) cfg_cycle();

    // one CU through the engine
    axi_write(12'h000, 32'd1);
    axi_read(12'h004);
    for (int beat = 0; beat < count_mem[1]; beat++)
      send_beat_above(beat);
    for (int beat = 0; beat < 32; beat++)
      send_beat_cu(beat);
    for (int i = 0; i < 6000 && !(rec_beats >= 32 && ec_beats >= 65); i++)
      core_cycle();
    axi_read(12'h00C);

    // core reset alone, then configuration reset alone
    rst_core_n = 1'b0;
    repeat (4) core_cycle();
    rst_core_n = 1'b1;
    repeat (20) core_cycle();
    rst_cfg_n = 1'b0;
    repeat (3) cfg_cycle();
    rst_cfg_n = 1'b1;
    repeat (20) cfg_cycle();
    axi_read(12'h000);

    if (rec_beats < 32 || ec_beats < 65) begin
      $display("XCHECK FAIL the CU gave %0d reconstruction and %0d entropy-coder beats", rec_beats, ec_beats);
      errors = errors + 1;
    end
    if (checked == 0) begin
      $display("XCHECK FAIL no cycle was checked");
      errors = errors + 1;
    end
    if (errors == 0)
      $display("XCHECK PASS %0d clk_core cycles checked", checked);
    else
      $display("XCHECK FAIL %0d unknown values", errors);
    $finish;
  end

endmodule
