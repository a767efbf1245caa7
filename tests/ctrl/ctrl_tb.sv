`timescale 1ps / 1ps

module ctrl_tb;

  `include "ctrl_fold.svh"

  localparam int LANES = 8;
  localparam int DRIVE = 100;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         cu_valid = 1'b0;
  logic         cu_ready;
  logic         cu_first = 1'b0;
  logic [63:0]  cu_data = '0;
  logic [31:0]  cu_desc = '0;
  logic         above_valid = 1'b0;
  logic         above_ready;
  logic [7:0]   above_col = '0;
  logic         above_half = 1'b0;
  logic [63:0]  above_data = '0;
  logic         rec_valid;
  logic         rec_ready = 1'b1;
  logic         rec_last;
  logic [63:0]  rec_data;
  logic         ec_valid;
  logic         ec_ready = 1'b1;
  logic [63:0]  ec_data;
  logic [15:0]  ec_side;
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b0;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b0;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  grison_imd #(
    .LANES(LANES)
  ) dut (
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
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks with aligned rising edges
  always #500 clk_core = ~clk_core;

  initial begin
    #500;
    forever begin
      clk_cfg = 1'b1;
      #1000;
      clk_cfg = 1'b0;
      #1000;
    end
  end

  int cycle = 0;
  int errors = 0;
  int gated_edges = 0;

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge dut.gclk_core) gated_edges <= gated_edges + 1;

  task automatic fail(input string text);
    errors++;
    $display("CTRL FAIL at cycle %0d: %s", cycle, text);
  endtask

  task automatic core_edges(input int count);
    repeat (count) @(posedge clk_core);
    #DRIVE;
  endtask

  task automatic cfg_edges(input int count);
    repeat (count) @(posedge clk_cfg);
    #DRIVE;
  endtask

  // expected outputs
  typedef struct {
    logic [31:0] desc;
    logic [63:0] data [32];
    logic [127:0] above;
    logic [127:0] right;
  } cu_t;

  logic [63:0] expect_rec [$];
  logic [63:0] expect_ec_data [$];
  logic [15:0] expect_ec_side [$];
  logic [127:0] line_queue [256][$];
  logic [63:0] prev_data [32];
  logic        prev_valid = 1'b0;
  int          packets_expected = 0;
  int          turnaround_expected = 0;

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  task automatic expect_cu(input cu_t cu);
    logic [31:0] orig_fold;
    logic [107:0] modes;
    logic [263:0] above;
    logic [127:0] left;
    logic [2:0] avail;
    logic [13:0] lambda;
    logic [5:0] qp;
    logic [31:0] check;
    logic [31:0] cost [3];
    int part;
    logic cand;
    logic [23:0] win_modes;
    logic [7:0] column;
    orig_fold = '0;
    for (int i = 0; i < 32; i++) orig_fold ^= cu.data[i][31:0] ^ cu.data[i][63:32];
    for (int p = 0; p < 9; p++) begin
      modes[12*p +: 6] = 6'((32'(orig_fold[7:0]) + 32'(p)) % 33);
      modes[12*p+6 +: 6] = 6'((32'(orig_fold[15:8]) + 32'(p)) % 33);
    end
    above = '0;
    if (cu.desc[15]) above[135:8] = cu.above;
    if (cu.desc[16]) above[263:136] = cu.right;
    for (int r = 0; r < 16; r++) left[8*r +: 8] = prev_data[2*r+1][63:56];
    avail = {cu.desc[16], cu.desc[15], cu.desc[14]};
    lambda = cu.desc[31:18];
    qp = cu.desc[13:8];
    column = cu.desc[7:0];
    check = orig_fold ^ (avail[0] ? fold320({192'b0, left}) : 32'd0) ^ fold320({56'b0, above}) ^ fold320({212'b0, modes}) ^ {qp, lambda, avail, 9'b0};
    cost[0] = check + 32'(lambda[5:4]);
    cost[1] = check + 32'(lambda[7:6]);
    cost[2] = check + 32'(lambda[9:8]);
    part = ((cost[0] <= cost[1]) && (cost[0] <= cost[2])) ? 0 : ((cost[1] <= cost[2]) ? 1 : 2);
    cand = (part == 0) ? lambda[2] : 1'b0;
    win_modes = '0;
    if (part == 0) win_modes[5:0] = modes[5:0];
    for (int s = 0; s < 4 && part != 0; s++) win_modes[6*s +: 6] = modes[12*(4*(part-1)+1+s) +: 6];
    for (int b = 0; b < 32; b++) expect_rec.push_back(cu.data[b]);
    expect_ec_data.push_back({cost[part], win_modes, 6'b0, 2'(part)});
    expect_ec_side.push_back({column, 8'h01});
    for (int j = 0; j < 64; j++) begin
      expect_ec_data.push_back({8'(part), 8'(cand), 8'(j), 8'h5a, check});
      expect_ec_side.push_back({column, 1'b0, j == 63, (part == 0) ? 4'd0 : 4'((part == 1 ? 1 : 5) + j / 16), 2'd2});
    end
    packets_expected++;
    if (32'(modes[5:0]) + 6 > turnaround_expected) turnaround_expected = 32'(modes[5:0]) + 6;
    for (int i = 0; i < 32; i++) prev_data[i] = cu.data[i];
    prev_valid = 1'b1;
  endtask

  function automatic logic [31:0] make_desc(input int column, input int qp, input logic left, input logic above, input logic right, input int costs, input logic win_sq);
    logic [13:0] lambda;
    lambda = {4'($urandom), costs[5:0], win_sq, 2'($urandom)};
    return {lambda, 1'b0, right, above, left, 6'(qp), 8'(column)};
  endfunction

  // output sinks and checkers
  int rec_seen = 0;
  int ec_seen = 0;
  int rec_stall = 0;
  int ec_stall = 0;
  logic ec_manual = 1'b0;

  always @(negedge clk_core) begin
    if (rec_valid && rec_ready) begin
      if (expect_rec.size() == 0) begin
        fail("unexpected rec beat");
      end else begin
        logic [63:0] want;
        want = expect_rec.pop_front();
        if (rec_data !== want) fail($sformatf("rec beat %0d data %h, want %h", rec_seen % 32, rec_data, want));
        if (rec_last !== ((rec_seen % 32) == 31)) fail("rec_last wrong");
        rec_seen++;
      end
    end
    if (ec_valid && ec_ready) begin
      if (expect_ec_data.size() == 0) begin
        fail("unexpected ec beat");
      end else begin
        logic [63:0] want;
        logic [15:0] want_side;
        want = expect_ec_data.pop_front();
        want_side = expect_ec_side.pop_front();
        if (ec_data !== want) fail($sformatf("ec beat %0d data %h, want %h", ec_seen % 65, ec_data, want));
        if (ec_side !== want_side) fail($sformatf("ec beat %0d side %h, want %h", ec_seen % 65, ec_side, want_side));
        ec_seen++;
      end
    end
  end

  always @(posedge clk_core) begin
    #DRIVE;
    rec_ready <= ($urandom % 100) >= rec_stall;
    if (!ec_manual) ec_ready <= ($urandom % 100) >= ec_stall;
  end

  // ports that must be 0 during a core reset
  logic core_in_reset = 1'b0;
  logic cfg_in_reset = 1'b0;

  always @(negedge clk_core) begin
    if (core_in_reset) begin
      if (cu_ready || above_ready || rec_valid || ec_valid) fail("core port active in reset");
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_in_reset) begin
      if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid) fail("cfg port active in reset");
    end
  end

  // a handshake must complete at an edge that the root gate passes
  logic cu_offer = 1'b0;
  logic above_offer = 1'b0;

  always @(negedge clk_core) begin
    cu_offer = cu_valid && cu_ready;
    above_offer = above_valid && above_ready;
  end

  always @(posedge clk_core) begin
    #1;
    if (cu_offer && dut.gclk_core !== 1'b1) fail("cu handshake at an edge that the root gate blocks");
    if (above_offer && dut.gclk_core !== 1'b1) fail("above handshake at an edge that the root gate blocks");
  end

  // the root gate's enable is the two imd_wake registers and nothing else
  always @(negedge clk_core) begin
    if (dut.core_enable !== (dut.awake | dut.gate_reset)) fail("root enable differs from awake | gate_reset");
  end

  // the root gate may block an edge only from an engine without work. a register
  // write finds it closed at most for the first edge after the write
  logic awake_before = 1'b0;
  logic enable_before = 1'b0;
  logic toggle_before = 1'b0;
  int   awake_falls = 0;
  int   blocked_edges = 0;
  int   write_pauses = 0;

  always @(negedge clk_core) begin
    if (dut.core_enable === 1'b0) begin
      blocked_edges++;
      if (awake_before) awake_falls++;
      if (dut.engine_busy !== 1'b0) fail($sformatf("root gate closed while a busy term is 1, awake was %b a cycle before", awake_before));
      if (dut.enable_changed === 1'b1 && dut.ctrl_enable === enable_before) fail("root gate closed a second edge after an ENABLE change");
      if (dut.command_pending === 1'b1 && dut.command_toggle === toggle_before) fail("root gate closed a second edge after a command");
      if (dut.write_pending === 1'b1) write_pauses++;
    end
    awake_before = dut.awake;
    enable_before = dut.ctrl_enable;
    toggle_before = dut.command_toggle;
  end

  // handshakes are sampled at the falling edge before the rising edge that takes them
  task automatic wait_handshake_cu();
    logic taken;
    do begin
      @(negedge clk_core);
      taken = cu_ready;
      @(posedge clk_core);
    end while (!taken);
    #DRIVE;
  endtask

  task automatic wait_handshake_above();
    logic taken;
    do begin
      @(negedge clk_core);
      taken = above_ready;
      @(posedge clk_core);
    end while (!taken);
    #DRIVE;
  endtask

  task automatic wait_handshake_ar();
    logic taken;
    do begin
      @(negedge clk_cfg);
      taken = cfg_arready;
      @(posedge clk_cfg);
    end while (!taken);
    #DRIVE;
  endtask


  // stimulus
  task automatic send_line_word(input int column, input logic [127:0] word);
    line_queue[column].push_back(word);
    for (int half = 0; half < 2; half++) begin
      above_valid <= 1'b1;
      above_col <= 8'(column);
      above_half <= half[0];
      above_data <= half == 0 ? word[63:0] : word[127:64];
      wait_handshake_above();
      above_valid <= 1'b0;
    end
  endtask

  task automatic send_beats(input cu_t cu, input int first_beat, input int last_beat);
    for (int b = first_beat; b <= last_beat; b++) begin
      cu_valid <= 1'b1;
      cu_first <= b == 0;
      cu_data <= cu.data[b];
      cu_desc <= b == 0 ? cu.desc : 32'($urandom);
      wait_handshake_cu();
      cu_valid <= 1'b0;
      cu_first <= 1'b0;
    end
  endtask

  function automatic cu_t new_cu(input logic [31:0] desc);
    cu_t cu;
    cu.desc = desc;
    for (int i = 0; i < 32; i++) cu.data[i] = random64();
    cu.above = '0;
    cu.right = '0;
    return cu;
  endfunction

  // line words for a cu are sent first; the engine reads them in this order
  task automatic send_cu(inout cu_t cu, input logic send_words);
    if (send_words) begin
      if (cu.desc[15]) send_line_word(int'(cu.desc[7:0]), {random64(), random64()});
      if (cu.desc[16]) send_line_word(int'(cu.desc[7:0]) + 1, {random64(), random64()});
    end
    if (cu.desc[15]) cu.above = line_queue[cu.desc[7:0]].pop_front();
    if (cu.desc[16]) cu.right = line_queue[cu.desc[7:0] + 8'd1].pop_front();
    expect_cu(cu);
    send_beats(cu, 0, 31);
  endtask

  task automatic wait_drained(input int limit);
    int count = 0;
    while ((expect_rec.size() != 0 || expect_ec_data.size() != 0) && count < limit) begin
      @(posedge clk_core);
      count++;
    end
    if (count >= limit) fail($sformatf("outputs not drained: %0d rec, %0d ec left", expect_rec.size(), expect_ec_data.size()));
    core_edges(1);
  endtask

  // axi master
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [1:0] resp);
    cfg_awvalid <= 1'b1;
    cfg_awaddr <= addr;
    cfg_wvalid <= 1'b1;
    cfg_wdata <= data;
    cfg_wstrb <= strb;
    cfg_bready <= 1'b1;
    while (cfg_awvalid || cfg_wvalid) begin
      logic aw_taken;
      logic w_taken;
      @(negedge clk_cfg);
      aw_taken = cfg_awready;
      w_taken = cfg_wready;
      @(posedge clk_cfg);
      #DRIVE;
      if (aw_taken) cfg_awvalid <= 1'b0;
      if (w_taken) cfg_wvalid <= 1'b0;
    end
    while (!cfg_bvalid) begin
      @(posedge clk_cfg);
      #DRIVE;
    end
    resp = cfg_bresp;
    @(posedge clk_cfg);
    #DRIVE;
    cfg_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    cfg_arvalid <= 1'b1;
    cfg_araddr <= addr;
    cfg_rready <= 1'b1;
    wait_handshake_ar();
    cfg_arvalid <= 1'b0;
    if (!cfg_rvalid) fail("rvalid did not rise with the address handshake");
    data = cfg_rdata;
    resp = cfg_rresp;
    @(posedge clk_cfg);
    #DRIVE;
    cfg_rready <= 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hf, resp);
    if (resp !== 2'b00) fail($sformatf("write %h response %b", addr, resp));
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] want, input string name);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== 2'b00) fail($sformatf("%s response %b", name, resp));
    if (data !== want) fail($sformatf("%s read %h, want %h", name, data, want));
  endtask

  // resets: the pin changes after an edge, so the next edge is k or m
  task automatic core_reset(input int cycles);
    @(posedge clk_core);
    #DRIVE;
    rst_core_n <= 1'b0;
    @(posedge clk_core);
    #DRIVE;
    if (cu_ready || above_ready || rec_valid || ec_valid) fail("core ports not low after edge k");
    core_in_reset = 1'b1;
    repeat (cycles) @(posedge clk_core);
    #DRIVE;
    rst_core_n <= 1'b1;
    @(posedge clk_core);
    core_in_reset = 1'b0;
    #DRIVE;
    for (int i = 0; i < 256; i++) line_queue[i].delete();
    expect_rec.delete();
    expect_ec_data.delete();
    expect_ec_side.delete();
    rec_seen = 0;
    ec_seen = 0;
    prev_valid = 1'b0;
    packets_expected = 0;
    turnaround_expected = 0;
  endtask

  task automatic cfg_reset(input int cycles);
    @(posedge clk_cfg);
    #DRIVE;
    rst_cfg_n <= 1'b0;
    @(posedge clk_cfg);
    #DRIVE;
    if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid) fail("cfg ports not low after edge k");
    cfg_in_reset = 1'b1;
    repeat (cycles) @(posedge clk_cfg);
    #DRIVE;
    rst_cfg_n <= 1'b1;
    @(posedge clk_cfg);
    cfg_in_reset = 1'b0;
    #DRIVE;
    if (!cfg_awready || !cfg_wready || !cfg_arready || cfg_bvalid || cfg_rvalid) fail("cfg ports wrong after edge m");
  endtask

  // idle: after the hold count the root gate stops every edge and both readies are 0
  localparam int HOLD = imd_pkg::AWAKE_CYCLES;

  task automatic check_idle(input string name);
    int start_edges;
    core_edges(HOLD + 2);
    start_edges = gated_edges;
    core_edges(40);
    if (gated_edges != start_edges) fail($sformatf("%s: engine clock ran %0d edges while idle", name, gated_edges - start_edges));
    if (cu_ready || above_ready) fail($sformatf("%s: a ready is 1 while the engine sleeps", name));
  endtask

  task automatic wait_asleep();
    int count = 0;
    while (dut.core_enable !== 1'b0 && count < 5000) begin
      core_edges(1);
      count++;
    end
    if (count >= 5000) fail("the engine did not go to sleep");
  endtask

  // ENABLE written while asleep wakes the engine at the next edge, the ready
  // flop takes it one edge later, and cu_ready falls after the hold count that
  // follows. in the cycle between, the awake engine shows the previous value
  task automatic enable_while_asleep(input logic value);
    wait_asleep();
    fork
      write_reg(12'h000, {31'b0, value});
      begin
        @(dut.ctrl_enable);
        for (int i = 1; i <= HOLD + 2; i++) begin
          @(posedge clk_core);
          #DRIVE;
          if (i == 1 && dut.u_cu_in.ready_q !== !value) fail("the ready flop took an ENABLE write at the first edge of a sleeping engine");
          if (i == 2 && dut.u_cu_in.ready_q !== value) fail("the ready flop missed the second edge after an ENABLE write");
          if (cu_ready !== (i == 1 ? !value : value && i <= HOLD + 1)) fail($sformatf("cu_ready %b at edge %0d after ENABLE was written to %b", cu_ready, i, value));
        end
      end
    join
  endtask

  // what each kind of register write changes in the engine
  localparam int EFFECT_READY = 0;
  localparam int EFFECT_DESC = 1;
  localparam int EFFECT_SYNC = 2;
  localparam int EFFECT_COUNT = 3;

  function automatic logic [31:0] effect(input int kind);
    case (kind)
      EFFECT_READY: return {31'b0, dut.u_cu_in.ready_q};
      EFFECT_DESC: return {31'b0, dut.status_desc_error};
      EFFECT_SYNC: return {31'b0, dut.status_sync_error};
      default: return dut.cu_count;
    endcase
  endfunction

  // a write that takes effect at clk_cfg edge e acts at e + 1 at an awake
  // engine and at e + 2 at a sleeping one. cu_valid with cu_first at 0 keeps
  // the engine awake, and the port drops those beats
  task automatic write_acts(input string name, input logic [11:0] addr, input logic [31:0] data, input int kind, input logic asleep);
    logic [31:0] previous;
    int          acted;
    if (asleep) begin
      wait_asleep();
    end else begin
      cu_valid <= 1'b1;
      cu_first <= 1'b0;
      core_edges(2);
    end
    @(posedge clk_cfg);
    #DRIVE;
    previous = effect(kind);
    cfg_awvalid <= 1'b1;
    cfg_awaddr <= addr;
    cfg_wvalid <= 1'b1;
    cfg_wdata <= data;
    cfg_wstrb <= 4'hf;
    cfg_bready <= 1'b1;
    @(posedge clk_cfg);
    #DRIVE;
    cfg_awvalid <= 1'b0;
    cfg_wvalid <= 1'b0;
    if (cfg_bvalid !== 1'b1) fail($sformatf("%s: the write did not take effect at its clk_cfg edge", name));
    if (dut.awake !== !asleep) fail($sformatf("%s: awake %b after the write's edge, want %b", name, dut.awake, !asleep));
    if (effect(kind) !== previous) fail($sformatf("%s: acted at the write's own edge", name));
    acted = 0;
    for (int i = 1; i <= 3; i++) begin
      @(posedge clk_core);
      #DRIVE;
      if (acted == 0 && effect(kind) !== previous) acted = i;
      if (kind == EFFECT_READY && i == 1 && cu_ready !== (asleep ? previous[0] : !previous[0]))
        fail($sformatf("%s %s: cu_ready %b after the first edge", name, asleep ? "asleep" : "awake", cu_ready));
      if (asleep && i == 1 && dut.awake !== 1'b1) fail($sformatf("%s: the write did not wake the engine at the first edge", name));
    end
    if (acted != (asleep ? 2 : 1)) fail($sformatf("%s %s: acted at edge e + %0d, want e + %0d", name, asleep ? "asleep" : "awake", acted, asleep ? 2 : 1));
    cu_valid <= 1'b0;
    cfg_edges(1);
    cfg_bready <= 1'b0;
  endtask

  // a configuration reset clears ENABLE at clk_cfg edge k + 1, and the engine
  // takes it as a write at that edge
  task automatic cfg_reset_acts(input logic asleep);
    int acted;
    if (asleep) begin
      wait_asleep();
    end else begin
      cu_valid <= 1'b1;
      cu_first <= 1'b0;
      core_edges(2);
    end
    @(posedge clk_cfg);
    #DRIVE;
    if (dut.u_cu_in.ready_q !== 1'b1) fail("ENABLE not 1 before a configuration reset");
    rst_cfg_n <= 1'b0;
    cfg_edges(1);
    cfg_in_reset = 1'b1;
    if (dut.ctrl_enable !== 1'b1) fail("ENABLE fell at edge k of a configuration reset");
    cfg_edges(1);
    if (dut.ctrl_enable !== 1'b0) fail("ENABLE did not fall at edge k + 1 of a configuration reset");
    acted = 0;
    for (int i = 1; i <= 3; i++) begin
      @(posedge clk_core);
      #DRIVE;
      if (acted == 0 && dut.u_cu_in.ready_q !== 1'b1) acted = i;
    end
    if (acted != (asleep ? 2 : 1)) fail($sformatf("configuration reset %s: ENABLE acted at edge k + 1 + %0d, want %0d", asleep ? "asleep" : "awake", acted, asleep ? 2 : 1));
    cu_valid <= 1'b0;
    rst_cfg_n <= 1'b1;
    @(posedge clk_cfg);
    cfg_in_reset = 1'b0;
    #DRIVE;
    write_reg(12'h000, 32'h1);
  endtask

  // the first half of a line word goes to a sleeping engine
  task automatic wake_line_word(input int column, input logic [127:0] word);
    line_queue[column].push_back(word);
    above_valid <= 1'b1;
    above_col <= 8'(column);
    above_half <= 1'b0;
    above_data <= word[63:0];
    core_edges(1);
    if (above_ready !== 1'b1 || dut.u_above_in.low_valid !== 1'b0) fail("above_ready did not rise one edge after above_valid");
    core_edges(1);
    if (dut.u_above_in.low_valid !== 1'b1) fail("the first line beat not taken two edges after above_valid");
    above_half <= 1'b1;
    above_data <= word[127:64];
    wait_handshake_above();
    above_valid <= 1'b0;
  endtask

  // the root gate blocks edge k, passes k + 1 to m for the registered reset,
  // and the engine stays awake after m
  task automatic reset_while_asleep(input int cycles);
    int start_edges;
    cu_t cu;
    start_edges = gated_edges;
    rst_core_n <= 1'b0;
    core_edges(1);
    if (gated_edges != start_edges) fail("the root gate passed edge k, so the engine was not asleep");
    if (cu_ready || above_ready || rec_valid || ec_valid) fail("core ports not low after edge k while asleep");
    core_in_reset = 1'b1;
    repeat (cycles - 1) @(posedge clk_core);
    #DRIVE;
    rst_core_n <= 1'b1;
    @(posedge clk_core);
    core_in_reset = 1'b0;
    #DRIVE;
    if (gated_edges != start_edges + cycles) fail($sformatf("engine clock ran %0d edges from k + 1 to m, want %0d", gated_edges - start_edges, cycles));
    if (dut.u_above_in.written !== '0 || dut.cu_count !== '0) fail("a written flag or CU_COUNT survived a reset while asleep");
    check_core_restart(1'b1);
    for (int i = 0; i < 256; i++) line_queue[i].delete();
    cu = new_cu(make_desc(140, 20, 1'b0, 1'b1, 1'b0, 6'b010001, 1'b0));
    line_queue[140].push_back({random64(), random64()});
    cu.above = line_queue[140].pop_front();
    expect_cu(cu);
    cu_valid <= 1'b1;
    cu_first <= 1'b1;
    cu_data <= cu.data[0];
    cu_desc <= cu.desc;
    above_valid <= 1'b1;
    above_col <= 8'd140;
    above_half <= 1'b0;
    above_data <= cu.above[63:0];
    core_edges(1);
    if (dut.u_cu_in.wr_valid !== 1'b1) fail("beat 0 offered after a reset while asleep not taken at m + 1");
    if (dut.u_above_in.low_valid !== 1'b1) fail("line beat offered after a reset while asleep not taken at m + 1");
    cu_valid <= 1'b0;
    cu_first <= 1'b0;
    above_half <= 1'b1;
    above_data <= cu.above[127:64];
    wait_handshake_above();
    above_valid <= 1'b0;
    send_beats(cu, 1, 31);
    wait_drained(3000);
  endtask

  // the ready seen after edge m follows ENABLE
  task automatic check_core_restart(input logic enable);
    if (above_ready !== 1'b1) fail("above_ready not 1 after edge m");
    if (cu_ready !== enable) fail("cu_ready does not follow ENABLE after edge m");
    if (rec_valid || ec_valid) fail("output valid after edge m");
  endtask

  string phase = "";

  initial begin
    #20ms;
    fail($sformatf("watchdog in phase: %s", phase));
    $finish;
  end

  logic [31:0] value;
  logic [1:0]  resp;
  cu_t         cu;
  int          start_cycle;
  int          gated_start;

  initial begin
    phase = "power-up: both in reset, the configuration leaves first";
    core_in_reset = 1'b1;
    cfg_in_reset = 1'b1;
    cfg_edges(4);
    rst_cfg_n <= 1'b1;
    @(posedge clk_cfg);
    cfg_in_reset = 1'b0;
    #DRIVE;
    if (!cfg_awready || !cfg_wready || !cfg_arready) fail("cfg readies not 1 after edge m");

    phase = "a read offered in the first cycle after edge m completes at m + 1";
    cfg_arvalid <= 1'b1;
    cfg_araddr <= 12'h008;
    cfg_rready <= 1'b0;
    @(posedge clk_cfg);
    #DRIVE;
    cfg_arvalid <= 1'b0;
    if (!cfg_rvalid || cfg_rdata !== 32'h0001_1008 || cfg_arready) fail("first read after cfg reset");
    cfg_rready <= 1'b1;
    cfg_edges(1);
    cfg_rready <= 1'b0;
    if (!cfg_arready || cfg_rvalid) fail("arready did not return after the response");

    write_reg(12'h000, 32'h1);
    check_reg(12'h000, 32'h1, "CTRL");

    phase = "core leaves reset; beat 0 and a line beat offered at once complete at m + 1";
    core_edges(1);
    rst_core_n <= 1'b1;
    @(posedge clk_core);
    core_in_reset = 1'b0;
    #DRIVE;
    check_core_restart(1'b1);
    cu = new_cu(make_desc(10, 20, 1'b0, 1'b1, 1'b0, 6'b010100, 1'b0));
    line_queue[10].push_back({random64(), random64()});
    cu.above = line_queue[10].pop_front();
    expect_cu(cu);
    cu_valid <= 1'b1;
    cu_first <= 1'b1;
    cu_data <= cu.data[0];
    cu_desc <= cu.desc;
    above_valid <= 1'b1;
    above_col <= 8'd10;
    above_half <= 1'b0;
    above_data <= cu.above[63:0];
    @(posedge clk_core);
    #DRIVE;
    if (dut.u_cu_in.wr_valid !== 1'b1) fail("beat 0 offered after core reset not taken at m + 1");
    if (dut.u_above_in.low_valid !== 1'b1) fail("line beat offered after core reset not taken at m + 1");
    cu_valid <= 1'b0;
    cu_first <= 1'b0;
    above_half <= 1'b1;
    above_data <= cu.above[127:64];
    wait_handshake_above();
    above_valid <= 1'b0;
    send_beats(cu, 1, 31);
    wait_drained(3000);
    check_idle("after the first cu");

    phase = "isolated cus at an idle engine, each partition and square candidate";
    for (int n = 0; n < 6; n++) begin
      int costs;
      case (n)
        0: costs = 6'b010100;
        1: costs = 6'b010001;
        2: costs = 6'b000101;
        3: costs = 6'b000000;
        4: costs = 6'b101001;
        default: costs = 6'b000011;
      endcase
      cu = new_cu(make_desc(11 + n, 10 + n, 1'b1, n[0], n[1], costs, n[2]));
      send_cu(cu, 1'b1);
      wait_drained(3000);
      check_idle($sformatf("isolated cu %0d", n));
    end

    phase = "line words at an idle engine are written; the cu that reads them comes later";
    cu = new_cu(make_desc(30, 5, 1'b1, 1'b1, 1'b1, 6'b001001, 1'b1));
    send_line_word(30, {random64(), random64()});
    send_line_word(31, {random64(), random64()});
    check_idle("after line words");
    send_cu(cu, 1'b0);
    wait_drained(3000);

    phase = "a column that still holds an unread word blocks the next write";
    send_line_word(40, {random64(), random64()});
    send_line_word(40, {random64(), random64()});
    core_edges(30);
    if (above_ready) fail("above_ready high while the column holds an unread word");
    cu = new_cu(make_desc(40, 7, 1'b1, 1'b1, 1'b0, 6'b000001, 1'b0));
    send_cu(cu, 1'b0);
    wait_drained(3000);
    core_edges(10);
    cu = new_cu(make_desc(40, 8, 1'b1, 1'b1, 1'b0, 6'b000100, 1'b0));
    send_cu(cu, 1'b0);
    wait_drained(3000);

    phase = "registers";
    check_reg(12'h008, 32'h0001_1008, "CAPABILITY");
    check_reg(12'h00c, 32'(packets_expected), "CU_COUNT");
    check_reg(12'h010, 32'(turnaround_expected), "TURNAROUND_MAX");
    check_reg(12'h004, 32'h0, "STATUS idle");
    axi_write(12'h018, 32'h1122_3344, 4'b0101, resp);
    check_reg(12'h018, 32'h0022_0044, "SCRATCH strobes");
    axi_read(12'h01c, value, resp);
    if (resp !== 2'b10 || value !== 32'h0) fail("read outside the map");
    axi_write(12'h100, 32'hffff_ffff, 4'hf, resp);
    if (resp !== 2'b10) fail("write outside the map");
    check_reg(12'h000, 32'h1, "CTRL after a write outside the map");

    phase = "address before data and data before address; bvalid with the later one";
    cfg_awvalid <= 1'b1;
    cfg_awaddr <= 12'h018;
    cfg_bready <= 1'b0;
    cfg_edges(1);
    cfg_awvalid <= 1'b0;
    if (cfg_awready || !cfg_wready || cfg_bvalid) fail("awready after its own handshake");
    cfg_edges(2);
    cfg_wvalid <= 1'b1;
    cfg_wdata <= 32'hcafe_f00d;
    cfg_wstrb <= 4'hf;
    cfg_arvalid <= 1'b1;
    cfg_araddr <= 12'h018;
    cfg_rready <= 1'b1;
    cfg_edges(1);
    cfg_wvalid <= 1'b0;
    cfg_arvalid <= 1'b0;
    if (!cfg_bvalid) fail("bvalid not raised at the later handshake");
    if (cfg_rdata !== 32'h0022_0044) fail("read at the write's edge did not return the old value");
    cfg_bready <= 1'b1;
    cfg_edges(1);
    cfg_bready <= 1'b0;
    cfg_rready <= 1'b0;
    if (!cfg_awready || !cfg_wready) fail("readies did not return with the response");
    cfg_wvalid <= 1'b1;
    cfg_wdata <= 32'h0bad_cafe;
    cfg_wstrb <= 4'b1000;
    cfg_edges(1);
    cfg_wvalid <= 1'b0;
    if (cfg_wready || !cfg_awready || cfg_bvalid) fail("wready after its own handshake");
    cfg_awvalid <= 1'b1;
    cfg_awaddr <= 12'h018;
    cfg_bready <= 1'b1;
    cfg_edges(1);
    cfg_awvalid <= 1'b0;
    if (!cfg_bvalid) fail("bvalid not raised at the later handshake");
    cfg_edges(1);
    cfg_bready <= 1'b0;
    check_reg(12'h018, 32'h0bfe_f00d, "SCRATCH after split writes");

    phase = "descriptor error and its clear";
    cu = new_cu(make_desc(50, 9, 1'b1, 1'b0, 1'b0, 6'b000001, 1'b0));
    cu.desc[17] = 1'b1;
    send_cu(cu, 1'b1);
    wait_drained(3000);
    check_reg(12'h004, 32'h100, "STATUS after a below-left descriptor");
    write_reg(12'h004, 32'h100);
    check_reg(12'h004, 32'h0, "STATUS after W1C");

    // a W1C at the edge e at which the engine sets the bit, and one edge
    // either side; the bit is set one edge after beat 0 is taken. the engine
    // sleeps, so beat 0 is offered one cycle before the edge that takes it
    phase = "a W1C at the edge at which the engine sets the bit";
    for (int offset = -1; offset <= 1; offset++) begin
      cu = new_cu(make_desc(51, 9, 1'b1, 1'b0, 1'b0, 6'b000001, 1'b0));
      cu.desc[17] = 1'b1;
      wait_asleep();
      @(posedge clk_cfg);
      #DRIVE;
      for (int c = 0; c <= 4; c++) begin
        if (c > 0) begin
          @(posedge clk_core);
          #DRIVE;
        end
        if (c == 3 + offset && dut.u_cu_in.wr_valid !== 1'b1) fail($sformatf("beat 0 not taken at its edge, offset %0d", offset));
        if (c == 2) begin
          cfg_awvalid <= 1'b1;
          cfg_awaddr <= 12'h004;
          cfg_wvalid <= 1'b1;
          cfg_wdata <= 32'h100;
          cfg_wstrb <= 4'hf;
          cfg_bready <= 1'b1;
        end
        if (c == 4) begin
          cfg_awvalid <= 1'b0;
          cfg_wvalid <= 1'b0;
        end
        if (c == 1 + offset) begin
          cu_valid <= 1'b1;
          cu_first <= 1'b1;
          cu_data <= cu.data[0];
          cu_desc <= cu.desc;
        end
        if (c == 3 + offset) begin
          cu_valid <= 1'b0;
          cu_first <= 1'b0;
        end
      end
      cu_valid <= 1'b0;
      cu_first <= 1'b0;
      cfg_edges(1);
      cfg_bready <= 1'b0;
      cu.desc[17] = 1'b0;
      expect_cu(cu);
      send_beats(cu, 1, 31);
      wait_drained(3000);
      check_reg(12'h004, offset >= 0 ? 32'h100 : 32'h0, $sformatf("STATUS after a W1C meeting a set, offset %0d", offset));
      write_reg(12'h004, 32'h100);
    end

    phase = "STATS_CLEAR at the edge of a count update, and one edge later";
    for (int offset = 0; offset <= 1; offset++) begin
      check_reg(12'h00c, 32'(packets_expected), "CU_COUNT before a clear");
      ec_manual = 1'b1;
      ec_ready <= 1'b0;
      cu = new_cu(make_desc(52, 9, 1'b1, 1'b0, 1'b0, 6'b000001, 1'b0));
      send_cu(cu, 1'b1);
      while (expect_ec_data.size() > 1) begin
        ec_ready <= 1'b1;
        @(posedge clk_core);
        #DRIVE;
      end
      ec_ready <= 1'b0;
      @(posedge clk_cfg);
      #DRIVE;
      cfg_awvalid <= 1'b1;
      cfg_awaddr <= 12'h000;
      cfg_wvalid <= 1'b1;
      cfg_wdata <= 32'h3;
      cfg_wstrb <= 4'hf;
      cfg_bready <= 1'b1;
      if (offset == 0) begin
        @(posedge clk_core);
        #DRIVE;
        ec_ready <= 1'b1;
        @(posedge clk_core);
        #DRIVE;
        ec_ready <= 1'b0;
      end else begin
        @(posedge clk_core);
        @(posedge clk_core);
        #DRIVE;
        ec_ready <= 1'b1;
        @(posedge clk_core);
        #DRIVE;
        ec_ready <= 1'b0;
      end
      cfg_awvalid <= 1'b0;
      cfg_wvalid <= 1'b0;
      cfg_edges(1);
      cfg_bready <= 1'b0;
      ec_manual = 1'b0;
      wait_drained(3000);
      check_reg(12'h00c, offset == 0 ? 32'h0 : 32'h1, $sformatf("CU_COUNT after a clear meeting an update, offset %0d", offset));
      check_reg(12'h010, 32'h0, "TURNAROUND_MAX after a clear");
      packets_expected = offset;
      turnaround_expected = 0;
    end

    phase = "ENABLE cleared in mid-CU: the CU is taken whole, then cu_ready stays 0";
    cu = new_cu(make_desc(60, 9, 1'b1, 1'b0, 1'b0, 6'b000001, 1'b0));
    expect_cu(cu);
    send_beats(cu, 0, 4);
    write_reg(12'h000, 32'h0);
    send_beats(cu, 5, 31);
    wait_drained(3000);
    check_idle("after ENABLE cleared");
    if (cu_ready) fail("cu_ready high with ENABLE cleared");
    enable_while_asleep(1'b1);
    enable_while_asleep(1'b0);
    check_idle("idle with ENABLE cleared");
    enable_while_asleep(1'b1);

    phase = "register writes act at e + 1 at an awake engine and at e + 2 at a sleeping one";
    for (int asleep = 0; asleep <= 1; asleep++) begin
      cu = new_cu(make_desc(65, 9, 1'b1, 1'b0, 1'b0, 6'b000001, 1'b0));
      cu.desc[17] = 1'b1;
      send_cu(cu, 1'b1);
      cu = new_cu(make_desc(66, 9, 1'b1, 1'b0, 1'b0, 6'b000001, 1'b0));
      send_beats(cu, 0, 9);
      cu = new_cu(make_desc(67, 9, 1'b1, 1'b0, 1'b0, 6'b000100, 1'b0));
      send_cu(cu, 1'b1);
      wait_drained(5000);
      check_reg(12'h004, 32'h300, "STATUS before the write timing");
      write_acts("W1C DESC_ERR", 12'h004, 32'h100, EFFECT_DESC, asleep[0]);
      write_acts("W1C SYNC_ERR", 12'h004, 32'h200, EFFECT_SYNC, asleep[0]);
      write_acts("STATS_CLEAR", 12'h000, 32'h3, EFFECT_COUNT, asleep[0]);
      write_acts("ENABLE cleared", 12'h000, 32'h0, EFFECT_READY, asleep[0]);
      write_acts("ENABLE set", 12'h000, 32'h1, EFFECT_READY, asleep[0]);
      cfg_reset_acts(asleep[0]);
      check_reg(12'h004, 32'h0, "STATUS after the write timing");
      check_reg(12'h00c, 32'h0, "CU_COUNT after the write timing");
      packets_expected = 0;
      turnaround_expected = 0;
    end

    phase = "work with long gaps keeps the root gate open";
    cu = new_cu(make_desc(68, 9, 1'b1, 1'b0, 1'b0, 6'b000001, 1'b0));
    expect_cu(cu);
    send_beats(cu, 0, 9);
    gated_start = gated_edges;
    core_edges(4 * HOLD);
    if (gated_edges - gated_start != 4 * HOLD) fail($sformatf("engine clock ran %0d of %0d edges with a CU partly received", gated_edges - gated_start, 4 * HOLD));
    rec_stall = 100;
    ec_manual = 1'b1;
    ec_ready <= 1'b0;
    send_beats(cu, 10, 31);
    while (!rec_valid || !ec_valid) core_edges(1);
    gated_start = gated_edges;
    core_edges(4 * HOLD);
    if (gated_edges - gated_start != 4 * HOLD) fail($sformatf("engine clock ran %0d of %0d edges with both outputs held", gated_edges - gated_start, 4 * HOLD));
    rec_stall = 0;
    ec_manual = 1'b0;
    wait_drained(3000);

    phase = "a sleeping engine woken by cu_valid: cu_ready rises one edge after the offer";
    check_idle("before the cu wake");
    cu = new_cu(make_desc(63, 9, 1'b1, 1'b0, 1'b0, 6'b000100, 1'b0));
    expect_cu(cu);
    cu_valid <= 1'b1;
    cu_first <= 1'b1;
    cu_data <= cu.data[0];
    cu_desc <= cu.desc;
    core_edges(1);
    if (cu_ready !== 1'b1 || dut.u_cu_in.wr_valid !== 1'b0) fail("cu_ready did not rise one edge after cu_valid");
    core_edges(1);
    if (dut.u_cu_in.wr_valid !== 1'b1) fail("beat 0 not taken two edges after cu_valid");
    send_beats(cu, 1, 31);
    wait_drained(3000);

    phase = "a sleeping engine woken by above_valid, then a cu that reads the word";
    check_idle("before the above wake");
    wake_line_word(64, {random64(), random64()});
    check_idle("after the line word that woke the engine");
    cu = new_cu(make_desc(64, 9, 1'b1, 1'b1, 1'b0, 6'b000001, 1'b0));
    send_cu(cu, 1'b0);
    wait_drained(3000);

    phase = "a core reset asserted while the engine sleeps, with a line word written and CUs counted";
    send_line_word(150, {random64(), random64()});
    check_idle("before a core reset while asleep");
    if (dut.u_above_in.written[150] !== 1'b1 || dut.cu_count === '0) fail("nothing for the reset to clear");
    reset_while_asleep(4);

    phase = "a cu cut short by cu_first";
    cu = new_cu(make_desc(61, 9, 1'b1, 1'b0, 1'b0, 6'b000001, 1'b0));
    send_beats(cu, 0, 9);
    cu = new_cu(make_desc(62, 9, 1'b1, 1'b0, 1'b0, 6'b000100, 1'b0));
    send_cu(cu, 1'b1);
    wait_drained(3000);
    check_reg(12'h004, 32'h200, "STATUS after a CU cut short");
    write_reg(12'h004, 32'h200);

    phase = "sustained traffic with back-pressure, then a core reset at beat 12";
    rec_stall = 30;
    ec_stall = 30;
    start_cycle = cycle;
    for (int n = 0; n < 10; n++) begin
      cu = new_cu(make_desc(70 + n, n * 6, 1'b1, 1'b1, n % 3 == 0, 6'($urandom), 1'($urandom)));
      send_cu(cu, 1'b1);
    end
    wait_drained(20000);
    $display("ten cus in %0d cycles", cycle - start_cycle);
    rec_stall = 0;
    ec_stall = 0;
    for (int n = 0; n < 3; n++) begin
      cu = new_cu(make_desc(90 + n, 30, n != 0, 1'b1, 1'b1, 6'($urandom), 1'($urandom)));
      send_cu(cu, 1'b1);
    end
    cu = new_cu(make_desc(93, 30, 1'b1, 1'b1, 1'b0, 6'b000001, 1'b0));
    send_beats(cu, 0, 11);
    start_cycle = cycle;
    while (!(rec_seen % 32 >= 8 && rec_seen % 32 < 24 && ec_seen % 65 >= 8 && ec_seen % 65 < 40) && cycle - start_cycle < 3000) core_edges(1);
    if (cycle - start_cycle >= 3000) fail("no output packet in progress for the core reset");
    above_valid <= 1'b1;
    above_col <= 8'd94;
    above_half <= 1'b0;
    above_data <= random64();
    wait_handshake_above();
    above_valid <= 1'b0;
    core_reset(6);
    check_core_restart(1'b1);
    check_reg(12'h000, 32'h1, "CTRL kept over a core reset");
    check_reg(12'h00c, 32'h0, "CU_COUNT after a core reset");

    phase = "the port discards beats until cu_first; the row restarts";
    cu = new_cu(make_desc(93, 30, 1'b1, 1'b1, 1'b0, 6'b000001, 1'b0));
    send_beats(cu, 12, 31);
    check_idle("after discarded beats");
    for (int n = 0; n < 3; n++) begin
      cu = new_cu(make_desc(100 + n, 40, n != 0, 1'b1, n != 2, 6'($urandom), 1'($urandom)));
      send_cu(cu, 1'b1);
    end
    wait_drained(5000);
    check_reg(12'h00c, 32'h3, "CU_COUNT after the restart");

    phase = "core status reads as reset values during a core reset";
    cu = new_cu(make_desc(110, 30, 1'b0, 1'b0, 1'b0, 6'b000001, 1'b0));
    send_cu(cu, 1'b1);
    wait_drained(3000);
    check_reg(12'h00c, 32'h4, "CU_COUNT before a core reset");
    rst_core_n <= 1'b0;
    cfg_edges(1);
    core_in_reset = 1'b1;
    check_reg(12'h00c, 32'h0, "CU_COUNT during a core reset");
    check_reg(12'h004, 32'h0, "STATUS during a core reset");
    core_reset(2);
    core_edges(2);

    phase = "configuration reset in mid-traffic: accepted cus finish, then cu_ready stays 0";
    cu = new_cu(make_desc(120, 30, 1'b0, 1'b1, 1'b0, 6'b000001, 1'b0));
    send_cu(cu, 1'b1);
    cu = new_cu(make_desc(121, 30, 1'b1, 1'b0, 1'b0, 6'b000100, 1'b0));
    expect_cu(cu);
    send_beats(cu, 0, 7);
    cfg_awvalid <= 1'b1;
    cfg_awaddr <= 12'h018;
    cfg_wvalid <= 1'b0;
    cfg_edges(1);
    cfg_reset(5);
    cfg_awvalid <= 1'b0;
    send_beats(cu, 8, 31);
    wait_drained(5000);
    core_edges(4);
    if (cu_ready) fail("cu_ready high after a configuration reset");
    if (cfg_bvalid) fail("response given for a write dropped by the reset");
    check_reg(12'h000, 32'h0, "CTRL after a configuration reset");
    check_reg(12'h018, 32'h0, "SCRATCH after a configuration reset");
    check_reg(12'h00c, 32'h2, "CU_COUNT kept over a configuration reset");
    check_idle("after a configuration reset");

    phase = "a write offered in the first cycle after the configuration reset ends";
    @(posedge clk_cfg);
    #DRIVE;
    rst_cfg_n <= 1'b0;
    cfg_edges(3);
    rst_cfg_n <= 1'b1;
    cfg_awvalid <= 1'b1;
    cfg_awaddr <= 12'h000;
    cfg_wvalid <= 1'b1;
    cfg_wdata <= 32'h1;
    cfg_wstrb <= 4'hf;
    cfg_bready <= 1'b0;
    @(posedge clk_cfg);
    #DRIVE;
    if (cfg_bvalid) fail("write taken at edge m");
    @(posedge clk_cfg);
    #DRIVE;
    if (!cfg_bvalid) fail("write offered after edge m not taken at m + 1");
    cfg_awvalid <= 1'b0;
    cfg_wvalid <= 1'b0;
    cfg_bready <= 1'b1;
    cfg_edges(1);
    cfg_bready <= 1'b0;
    core_edges(4);
    if (!cu_ready) fail("cu_ready did not follow ENABLE after the configuration reset");
    cu = new_cu(make_desc(130, 30, 1'b0, 1'b0, 1'b0, 6'b000100, 1'b0));
    send_cu(cu, 1'b1);
    wait_drained(3000);
    check_idle("at the end");

    $display("root gate: %0d blocked edges, %0d where awake had just fallen, %0d blocked with a write pending", blocked_edges, awake_falls, write_pauses);
    if (awake_falls == 0 || write_pauses == 0) fail("the pause check saw no falling awake or no write at a sleeping engine");
    if (errors == 0) $display("CTRL PASS");
    else $display("CTRL FAIL: %0d errors", errors);
    $finish;
  end

endmodule
