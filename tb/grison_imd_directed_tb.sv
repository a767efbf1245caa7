`timescale 1ns/1ps

module grison_imd_directed_tb;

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

  localparam int CU_BEATS = 32;
  localparam int EC_BEATS = 65;
  localparam int MAX_CU = 1;
  localparam int MAX_ABOVE = 4;
  localparam int MAX_ERRORS = 20;

  // core reset pulses around the end of the killed CU's search, in cycles after its last beat
  localparam int PULSE_FIRST = 1097;
  localparam int PULSE_COUNT = 6;

  real period_ns;
  real quarter_ns;
  string test;
  int unsigned watchdog_cycles;
  int errors;
  longint core_edge;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test))
      test = "column";
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 60000;
    quarter_ns = period_ns / 4.0;
    core_edge = 0;
    clk_core = 1'b0;
    clk_cfg = 1'b0;

    // clk_cfg rises with every odd clk_core edge
    forever begin
      #(period_ns / 2.0);
      core_edge = core_edge + 1;
      clk_cfg = (core_edge % 2 == 1);
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (core_edge > longint'(watchdog_cycles)) begin
      $display("BENCH FAIL watchdog: %0d clk_core cycles in run %s", core_edge, test);
      $finish;
    end
  end

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL [edge %0d] %s", core_edge, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
      #(period_ns);
    end
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", errors, test);
    $finish;
    #(period_ns);
  endtask

  // inputs change a quarter period after a clk_core edge
  task automatic tick();
    @(posedge clk_core);
    #(quarter_ns);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // vector sets, the killed CU's at set 0 and the checked CU's at set 1
  localparam int KILLED = 0;
  localparam int CHECKED = 1;

  logic [95:0] cu_mem [0:2*MAX_CU*CU_BEATS-1];
  logic [79:0] above_mem [0:2*MAX_ABOVE-1];
  logic [63:0] rec_mem [0:2*MAX_CU*CU_BEATS-1];
  logic [79:0] ec_mem [0:2*MAX_CU*EC_BEATS-1];
  int above_beats [2];

  localparam int REC_BASE = CHECKED * MAX_CU * CU_BEATS;
  localparam int EC_BASE = CHECKED * MAX_CU * EC_BEATS;

  task automatic load_set(input string name, input int set);
    logic [31:0] counts [0:1];
    string base;
    base = {"tests/cases/", name};
    counts[0] = '1;
    counts[1] = '1;
    $readmemh({base, "_count.hex"}, counts);
    if (counts[0] != 32'd1 || counts[1] > 32'(MAX_ABOVE)) begin
      fail({"vector set ", name, " is missing or is not a single CU"});
      finish_run();
    end
    above_beats[set] = int'(counts[1]);
    $readmemh({base, "_cu.hex"}, cu_mem, set * MAX_CU * CU_BEATS);
    $readmemh({base, "_above.hex"}, above_mem, set * MAX_ABOVE);
    $readmemh({base, "_rec.hex"}, rec_mem, set * MAX_CU * CU_BEATS);
    $readmemh({base, "_ec.hex"}, ec_mem, set * MAX_CU * EC_BEATS);
  endtask

  // outputs against the set being checked
  int rec_idx;
  int ec_idx;
  int rec_expected;
  int ec_expected;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      rec_idx = 0;
      ec_idx = 0;
    end else begin
      if (rec_valid === 1'b1 && rec_ready) begin
        if (rec_idx >= rec_expected)
          fail($sformatf("unexpected reconstruction beat %0d", rec_idx));
        else if (rec_data !== rec_mem[REC_BASE + rec_idx] || rec_last !== (rec_idx % CU_BEATS == CU_BEATS - 1))
          fail($sformatf("rec beat %0d: got %h last %b, expected %h", rec_idx, rec_data, rec_last,
                         rec_mem[REC_BASE + rec_idx]));
        rec_idx = rec_idx + 1;
      end
      if (ec_valid === 1'b1 && ec_ready) begin
        if (ec_idx >= ec_expected)
          fail($sformatf("unexpected entropy-coder beat %0d", ec_idx));
        else if ({ec_side, ec_data} !== ec_mem[EC_BASE + ec_idx])
          fail($sformatf("ec beat %0d: got side %h data %h, expected side %h data %h", ec_idx, ec_side, ec_data,
                         ec_mem[EC_BASE + ec_idx][79:64], ec_mem[EC_BASE + ec_idx][63:0]));
        ec_idx = ec_idx + 1;
      end
    end
  end

  // stream steps; a handshake is judged on the values before the edge
  task automatic send_above(input int set);
    for (int i = set * MAX_ABOVE; i < set * MAX_ABOVE + above_beats[set]; i++) begin
      above_valid = 1'b1;
      above_half = above_mem[i][72];
      above_col = above_mem[i][71:64];
      above_data = above_mem[i][63:0];
      @(posedge clk_core);
      while (!above_ready) @(posedge clk_core);
      #(quarter_ns);
    end
    above_valid = 1'b0;
  endtask

  // last_edge is the edge of the last beat's transfer
  task automatic send_cu(input int set, output longint last_edge);
    for (int beat = 0; beat < CU_BEATS; beat++) begin
      cu_valid = 1'b1;
      cu_first = (beat == 0);
      cu_data = cu_mem[set * MAX_CU * CU_BEATS + beat][63:0];
      cu_desc = cu_mem[set * MAX_CU * CU_BEATS + beat][95:64];
      @(posedge clk_core);
      while (!cu_ready) @(posedge clk_core);
      last_edge = core_edge;
      #(quarter_ns);
    end
    cu_valid = 1'b0;
    cu_first = 1'b0;
  endtask

  task automatic wait_outputs(input int cycles, input string what);
    longint deadline;
    deadline = core_edge + cycles;
    while ((rec_idx < rec_expected || ec_idx < ec_expected) && core_edge < deadline)
      tick();
    if (rec_idx < rec_expected || ec_idx < ec_expected)
      fail($sformatf("%s: %0d of %0d reconstruction beats and %0d of %0d entropy-coder beats after %0d cycles",
                     what, rec_idx, rec_expected, ec_idx, ec_expected, cycles));
    ticks(100);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    aw_done = 1'b0;
    w_done = 1'b0;
    @(posedge clk_cfg);
    #(quarter_ns);
    cfg_awvalid = 1'b1;
    cfg_awaddr = addr;
    cfg_wvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    while (!(aw_done && w_done)) begin
      @(posedge clk_cfg);
      if (cfg_awvalid && cfg_awready) aw_done = 1'b1;
      if (cfg_wvalid && cfg_wready) w_done = 1'b1;
      #(quarter_ns);
      if (aw_done) cfg_awvalid = 1'b0;
      if (w_done) cfg_wvalid = 1'b0;
    end
    @(posedge clk_cfg);
    while (!cfg_bvalid) @(posedge clk_cfg);
    if (cfg_bresp !== 2'b00)
      fail($sformatf("write of %h to %h: response %b", data, addr, cfg_bresp));
    #(quarter_ns);
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    ticks(8);
    while (core_edge % 2 == 0)
      tick();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    ticks(4);
    axi_write(12'h000, 32'd1);
    ticks(10);
  endtask

  // line word sent and written before the CU asks for it
  task automatic run_checked(input string what);
    longint last_edge;
    rec_expected = CU_BEATS;
    ec_expected = EC_BEATS;
    send_above(CHECKED);
    ticks(20);
    send_cu(CHECKED, last_edge);
    wait_outputs(6000, what);
  endtask

  // column 53, mode 3 kept as the best of a strip's search
  task automatic run_column();
    $display("// line word 53 written before its read, and a strip whose search keeps mode 3 first");
    power_on();
    run_checked("column 53");
  endtask

  // a core reset of one cycle as the killed CU's last search result is on its way out
  task automatic run_reset_pulse();
    longint last_edge;
    $display("// one-cycle core resets at the end of a search, then a CU against the model");
    load_set("single", KILLED);
    power_on();
    for (int pulse = 0; pulse < PULSE_COUNT; pulse++) begin
      rec_expected = 0;
      ec_expected = 0;
      send_above(KILLED);
      send_cu(KILLED, last_edge);
      while (core_edge < last_edge + PULSE_FIRST + pulse)
        tick();
      rst_core_n = 1'b0;
      tick();
      rst_core_n = 1'b1;
      ticks(2);
      run_checked($sformatf("after a reset %0d cycles past the last beat", PULSE_FIRST + pulse));
    end
  endtask

  initial begin
    errors = 0;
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
    rec_expected = 0;
    ec_expected = 0;
    @(negedge clk_core);
    load_set("directed", CHECKED);
    case (test)
      "column": run_column();
      "reset_pulse": run_reset_pulse();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
