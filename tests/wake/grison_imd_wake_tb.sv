`timescale 1ns/1ps

module grison_imd_wake_tb;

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
  localparam int MAX_ABOVE = 4;
  localparam int HOLD = 8;
  localparam int MAX_ERRORS = 20;

  real period_ns;
  real quarter_ns;
  string test;
  int errors;
  longint core_edge;

  // clk_cfg rises with every odd clk_core edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    quarter_ns = period_ns / 4.0;
    core_edge = 0;
    clk_core = 1'b0;
    clk_cfg = 1'b0;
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
    if (core_edge > 40000) begin
      $display("BENCH FAIL watchdog at edge %0d", core_edge);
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

  // inputs change a quarter period after a clk_core edge, so values read then are those after the edge
  task automatic tick();
    @(posedge clk_core);
    #(quarter_ns);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // vectors of one CU and its line words
  logic [95:0] cu_mem [0:CU_BEATS-1];
  logic [79:0] above_mem [0:MAX_ABOVE-1];
  logic [63:0] rec_mem [0:CU_BEATS-1];
  logic [79:0] ec_mem [0:EC_BEATS-1];
  logic [31:0] counts [0:1];
  int above_beats;

  // handshakes at each edge, and the output checks
  longint cu_hs_edge;
  longint ab_hs_edge;
  longint out_done_edge;
  longint aw_hs_edge;
  longint w_hs_edge;
  int cu_taken;
  int ab_taken;
  int rec_idx;
  int ec_idx;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      rec_idx = 0;
      ec_idx = 0;
    end else begin
      if (cu_valid && cu_ready) begin
        cu_hs_edge = core_edge;
        cu_taken = cu_taken + 1;
      end
      if (above_valid && above_ready) begin
        ab_hs_edge = core_edge;
        ab_taken = ab_taken + 1;
      end
      if (rec_valid === 1'b1 && rec_ready) begin
        if (rec_idx >= CU_BEATS)
          fail($sformatf("unexpected reconstruction beat %0d", rec_idx));
        else if (rec_data !== rec_mem[rec_idx] || rec_last !== (rec_idx == CU_BEATS - 1))
          fail($sformatf("rec beat %0d: got %h last %b, expected %h", rec_idx, rec_data, rec_last, rec_mem[rec_idx]));
        rec_idx = rec_idx + 1;
        out_done_edge = core_edge;
      end
      if (ec_valid === 1'b1 && ec_ready) begin
        if (ec_idx >= EC_BEATS)
          fail($sformatf("unexpected entropy-coder beat %0d", ec_idx));
        else if ({ec_side, ec_data} !== ec_mem[ec_idx])
          fail($sformatf("ec beat %0d: got side %h data %h, expected %h", ec_idx, ec_side, ec_data, ec_mem[ec_idx]));
        ec_idx = ec_idx + 1;
        out_done_edge = core_edge;
      end
    end
  end

  always @(posedge clk_cfg) begin
    if (cfg_awvalid && cfg_awready)
      aw_hs_edge = core_edge;
    if (cfg_wvalid && cfg_wready)
      w_hs_edge = core_edge;
  end

  task automatic expect_readies(input logic cu_want, input logic above_want, input string what);
    if (cu_ready !== cu_want || above_ready !== above_want)
      fail($sformatf("%s: cu_ready %b above_ready %b, expected %b %b", what, cu_ready, above_ready, cu_want, above_want));
  endtask

  // after the last active edge, readies stay for the hold count and then fall
  task automatic expect_hold(input longint last_edge, input logic cu_want, input string what);
    tick_to(last_edge);
    for (int i = 0; i <= HOLD + 2; i++) begin
      if (i < HOLD)
        expect_readies(cu_want, 1'b1, $sformatf("%s, %0d edges after the last active one", what, i));
      else
        expect_readies(1'b0, 1'b0, $sformatf("%s, %0d edges after the last active one", what, i));
      tick();
    end
  endtask

  task automatic tick_to(input longint edge_number);
    while (core_edge < edge_number)
      tick();
  endtask

  task automatic write_ctrl(input logic [31:0] data);
    while (core_edge % 2 == 0)
      tick();
    cfg_awvalid = 1'b1;
    cfg_awaddr = 12'h000;
    cfg_wvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    ticks(2);
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    if (aw_hs_edge != core_edge || w_hs_edge != core_edge)
      fail("CTRL write not taken at its first clk_cfg edge");
  endtask

  // a beat offered to a sleeping engine: ready after the edge that samples valid, the beat at the next one
  task automatic offer_asleep_cu(input int beat);
    longint offered;
    expect_readies(1'b0, 1'b0, "before the wake by cu_valid");
    cu_valid = 1'b1;
    cu_first = (beat == 0);
    cu_data = cu_mem[beat][63:0];
    cu_desc = cu_mem[beat][95:64];
    offered = core_edge;
    tick();
    if (cu_ready !== 1'b1 || cu_taken != 0)
      fail("cu_ready did not rise at the edge that sampled cu_valid, or the beat was taken there");
    tick();
    if (cu_taken != 1 || cu_hs_edge != offered + 2)
      fail($sformatf("beat offered after edge %0d to a sleeping engine was taken at %0d, expected %0d", offered, cu_hs_edge,
                     offered + 2));
  endtask

  task automatic send_cu_beats(input int first_beat);
    for (int beat = first_beat; beat < CU_BEATS; beat++) begin
      int taken;
      taken = cu_taken;
      cu_valid = 1'b1;
      cu_first = (beat == 0);
      cu_data = cu_mem[beat][63:0];
      cu_desc = cu_mem[beat][95:64];
      tick();
      while (cu_taken == taken)
        tick();
    end
    cu_valid = 1'b0;
    cu_first = 1'b0;
  endtask

  task automatic send_above(input int first_beat);
    for (int i = first_beat; i < above_beats; i++) begin
      int taken;
      taken = ab_taken;
      above_valid = 1'b1;
      above_half = above_mem[i][72];
      above_col = above_mem[i][71:64];
      above_data = above_mem[i][63:0];
      tick();
      while (ab_taken == taken)
        tick();
    end
    above_valid = 1'b0;
  endtask

  task automatic wait_outputs(input string what);
    longint deadline;
    deadline = core_edge + 6000;
    while ((rec_idx < CU_BEATS || ec_idx < EC_BEATS) && core_edge < deadline)
      tick();
    if (rec_idx < CU_BEATS || ec_idx < EC_BEATS)
      fail($sformatf("%s: %0d of %0d reconstruction beats and %0d of %0d entropy-coder beats", what, rec_idx, CU_BEATS,
                     ec_idx, EC_BEATS));
  endtask

  // core reset while asleep: readies low from edge k, back after m, and asleep again after the hold count
  task automatic core_reset_asleep(input int cycles, output longint m);
    expect_readies(1'b0, 1'b0, "before a core reset while asleep");
    rst_core_n = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      tick();
      expect_readies(1'b0, 1'b0, "during a core reset that started asleep");
      if (rec_valid !== 1'b0 || ec_valid !== 1'b0)
        fail("an output valid during a core reset");
    end
    rst_core_n = 1'b1;
    tick();
    m = core_edge;
  endtask

  initial begin
    longint m;
    errors = 0;
    cu_hs_edge = -1;
    ab_hs_edge = -1;
    out_done_edge = -1;
    aw_hs_edge = -1;
    w_hs_edge = -1;
    cu_taken = 0;
    ab_taken = 0;
    rec_idx = 0;
    ec_idx = 0;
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

    counts[0] = '1;
    counts[1] = '1;
    $readmemh("tests/cases/single_count.hex", counts);
    if (counts[0] != 32'd1 || counts[1] > 32'(MAX_ABOVE) || counts[1] == 32'd0) begin
      fail("vector set single is missing, or is not one CU with its line words");
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
    above_beats = int'(counts[1]);
    $readmemh("tests/cases/single_cu.hex", cu_mem);
    $readmemh("tests/cases/single_above.hex", above_mem);
    $readmemh("tests/cases/single_rec.hex", rec_mem);
    $readmemh("tests/cases/single_ec.hex", ec_mem);
    if (!$value$plusargs("test=%s", test))
      test = "sleep";
    if (test != "sleep")
      fail({"unknown test ", test});
    $display("// sleep and wake of the input ports, exact to the edge");

    // power on, then the engine sleeps HOLD edges after m with ENABLE at 0
    ticks(8);
    while (core_edge % 2 == 0)
      tick();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    tick();
    m = core_edge;
    expect_hold(m, 1'b0, "after power on");

    // ENABLE written while asleep wakes the engine at the next edge, and cu_ready
    // follows one edge later for the hold count
    ticks(20);
    write_ctrl(32'd1);
    expect_readies(1'b0, 1'b0, "at the edge of an ENABLE write while asleep");
    tick();
    expect_readies(1'b0, 1'b1, "one edge after ENABLE set while asleep");
    expect_hold(w_hs_edge + 2, 1'b1, "after ENABLE set while asleep");
    ticks(20);

    // a line word wakes the engine, then the CU
    above_valid = 1'b1;
    above_half = above_mem[0][72];
    above_col = above_mem[0][71:64];
    above_data = above_mem[0][63:0];
    m = core_edge;
    tick();
    if (above_ready !== 1'b1 || ab_taken != 0)
      fail("above_ready did not rise at the edge that sampled above_valid");
    tick();
    if (ab_taken != 1 || ab_hs_edge != m + 2)
      fail($sformatf("line beat offered after edge %0d to a sleeping engine was taken at %0d, expected %0d", m, ab_hs_edge,
                     m + 2));
    send_above(1);
    ticks(HOLD + 20);
    offer_asleep_cu(0);
    send_cu_beats(1);
    wait_outputs("CU at a sleeping engine");
    expect_hold(out_done_edge, 1'b1, "after the last output beat");
    ticks(20);

    // core reset asserted while asleep, with nothing offered after it
    core_reset_asleep(4, m);
    expect_hold(m, 1'b1, "after a core reset that started asleep");
    ticks(20);

    // the same, with the line word and beat 0 offered in the first cycle after m
    core_reset_asleep(3, m);
    expect_readies(1'b1, 1'b1, "after edge m");
    cu_valid = 1'b1;
    cu_first = 1'b1;
    cu_data = cu_mem[0][63:0];
    cu_desc = cu_mem[0][95:64];
    above_valid = 1'b1;
    above_half = above_mem[0][72];
    above_col = above_mem[0][71:64];
    above_data = above_mem[0][63:0];
    tick();
    if (cu_hs_edge != m + 1 || ab_hs_edge != m + 1)
      fail($sformatf("transfers offered after edge m = %0d were taken at %0d and %0d", m, cu_hs_edge, ab_hs_edge));
    above_valid = 1'b0;
    send_above(1);
    send_cu_beats(1);
    wait_outputs("CU after a core reset that started asleep");
    expect_hold(out_done_edge, 1'b1, "after the last output beat of the second CU");

    // ENABLE cleared while asleep: the woken engine shows the previous value for one cycle
    ticks(20);
    write_ctrl(32'd0);
    expect_readies(1'b0, 1'b0, "at the edge of an ENABLE clear while asleep");
    tick();
    expect_readies(1'b1, 1'b1, "one edge after ENABLE cleared while asleep");
    expect_hold(w_hs_edge + 2, 1'b0, "after ENABLE cleared while asleep");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
