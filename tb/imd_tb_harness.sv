`timescale 1ns/1ps

module imd_tb_harness (
  output logic        clk_core,
  output logic        rst_core_n,
  output logic        cu_valid,
  input  logic        cu_ready,
  output logic        cu_first,
  output logic [63:0] cu_data,
  output logic [31:0] cu_desc,
  output logic        above_valid,
  input  logic        above_ready,
  output logic [7:0]  above_col,
  output logic        above_half,
  output logic [63:0] above_data,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic        rec_last,
  input  logic [63:0] rec_data,
  input  logic        ec_valid,
  output logic        ec_ready,
  input  logic [63:0] ec_data,
  input  logic [15:0] ec_side,
  output logic        clk_cfg,
  output logic        rst_cfg_n,
  output logic        cfg_awvalid,
  input  logic        cfg_awready,
  output logic [11:0] cfg_awaddr,
  output logic        cfg_wvalid,
  input  logic        cfg_wready,
  output logic [31:0] cfg_wdata,
  output logic [3:0]  cfg_wstrb,
  input  logic        cfg_bvalid,
  output logic        cfg_bready,
  input  logic [1:0]  cfg_bresp,
  output logic        cfg_arvalid,
  input  logic        cfg_arready,
  output logic [11:0] cfg_araddr,
  input  logic        cfg_rvalid,
  output logic        cfg_rready,
  input  logic [31:0] cfg_rdata,
  input  logic [1:0]  cfg_rresp,
  output logic        scan_en,
  output logic [15:0] scan_in
);

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CAPABILITY = 12'h008;
  localparam logic [11:0] REG_CU_COUNT = 12'h00C;
  localparam logic [11:0] REG_TURNAROUND_MAX = 12'h010;
  localparam logic [11:0] REG_CU_PERIOD = 12'h014;
  localparam logic [11:0] REG_SCRATCH = 12'h018;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // sizes and limits
  localparam int MAX_CU = 256;
  localparam int MAX_ABOVE = 8192;
  localparam int CU_BEATS = 32;
  localparam int EC_BEATS = 65;
  localparam int MAX_TURNAROUND = 28;
  localparam int CYCLES_X_LANES = 9216;
  localparam int FILL_CUS = 3;
  localparam int MAX_ERRORS = 30;

  // drivers wait this many core cycles after an ENABLE write before their next step
  localparam int ENABLE_WAIT = 6;

  // sleep rule
  localparam int AWAKE_CYCLES = 8;
  localparam int ASLEEP = 0;
  localparam int AWAKE = 1;
  localparam int UNKNOWN = 2;
  localparam longint NEVER = -64'sd1000000;

  // run settings
  real period_ns;
  real quarter_ns;
  string test;
  string set_name;
  int unsigned seed;
  int unsigned watchdog_cycles;
  bit data_check;
  int errors;
  int figure_cycles_per_cu;
  int figure_lanes;
  int figure_turnaround_max;

  // clk_cfg rises with every odd clk_core edge
  longint core_edge;
  longint cfg_edge;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("set=%s", set_name))
      set_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 150000;

    // +no_data_check brings up the control path with stand-in datapaths, so only protocol and counts are checked
    data_check = !$test$plusargs("no_data_check");
    quarter_ns = period_ns / 4.0;
    core_edge = 0;
    cfg_edge = 0;
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_edge = core_edge + 1;
      if (core_edge % 2 == 1) begin
        cfg_edge = cfg_edge + 1;
        clk_cfg = 1'b1;
      end else begin
        clk_cfg = 1'b0;
      end
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // watchdog
  always @(posedge clk_core) begin
    if (core_edge > longint'(watchdog_cycles)) begin
      $display("BENCH FAIL watchdog: %0d clk_core cycles in run %s", core_edge, test);
      $finish;
    end
  end

  // reporting
  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL [%0t ps, edge %0d] %s", $time, core_edge, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
      #(period_ns);
    end
  endtask

  task automatic finish_run();
    $display("sleep model: %0d edges asleep, %0d awake with a known ready, %0d not predicted; wakes by cu_valid %0d, by above_valid %0d",
             edges_asleep, edges_awake_checked, edges_unknown, cu_wakes, ab_wakes);
    $display("register writes acted on: %0d awake at e+1, %0d asleep at e+2, %0d in a core reset, %0d not predicted",
             writes_awake, writes_asleep, writes_in_reset, writes_unknown);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", errors, test);

    // $finish takes effect when this process next waits, so wait here rather than run on
    $finish;
    #(period_ns);
  endtask

  // sequencer steps run a quarter period after each clk_core edge, once the monitors have sampled it
  task automatic tick();
    @(posedge clk_core);
    #(quarter_ns);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  task automatic tick_to(input longint edge_number);
    while (core_edge < edge_number)
      tick();
  endtask

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // vectors
  logic [95:0] cu_mem [0:MAX_CU*CU_BEATS-1];
  logic [79:0] above_mem [0:MAX_ABOVE-1];
  logic [63:0] rec_mem [0:MAX_CU*CU_BEATS-1];
  logic [79:0] ec_mem [0:MAX_CU*EC_BEATS-1];
  logic [31:0] count_mem [0:1];
  int num_cu;
  int num_above;

  task automatic load_set(input string name);
    string base;
    base = {"tests/cases/", name};
    count_mem[0] = '1;
    count_mem[1] = '1;
    $readmemh({base, "_count.hex"}, count_mem);
    if (count_mem[0] == '1 || count_mem[1] == '1) begin
      fail({"vector set ", name, " is missing in tests/cases or its count file is unreadable"});
      finish_run();
    end
    num_cu = int'(count_mem[0]);
    num_above = int'(count_mem[1]);
    if (num_cu < 1 || num_cu > MAX_CU || num_above > MAX_ABOVE) begin
      fail($sformatf("set %s: %0d CUs and %0d above beats are outside the bench's arrays", name, num_cu, num_above));
      finish_run();
    end
    // all ones marks a line that the file did not fill, since no descriptor, side word or above beat can be all ones
    for (int i = 0; i < MAX_CU * CU_BEATS; i++) begin
      cu_mem[i] = '1;
      rec_mem[i] = '1;
    end
    for (int i = 0; i < MAX_CU * EC_BEATS; i++)
      ec_mem[i] = '1;
    for (int i = 0; i < MAX_ABOVE; i++)
      above_mem[i] = '1;
    $readmemh({base, "_cu.hex"}, cu_mem);
    $readmemh({base, "_above.hex"}, above_mem);
    $readmemh({base, "_rec.hex"}, rec_mem);
    $readmemh({base, "_ec.hex"}, ec_mem);
    if (cu_mem[num_cu * CU_BEATS - 1] == '1 || ec_mem[num_cu * EC_BEATS - 1] == '1
        || (num_above > 0 && above_mem[num_above - 1] == '1)) begin
      fail({"vector files of set ", name, " are shorter than the count file says"});
      finish_run();
    end
    $display("set %s: %0d CUs, %0d above beats", name, num_cu, num_above);
  endtask

  function automatic logic [31:0] desc_of(input int cu);
    return cu_mem[cu * CU_BEATS][95:64];
  endfunction

  // cu stream
  int cu_next;
  int cu_limit;
  int cu_gap_pct;
  int unsigned cu_rng;
  bit cu_auto_busy;
  bit cu_manual;
  logic man_cu_valid;
  logic man_cu_first;
  logic [63:0] man_cu_data;
  logic [31:0] man_cu_desc;

  always @(negedge clk_core) begin
    if (cu_auto_busy && cu_hs) begin
      cu_next = cu_next + 1;
      cu_auto_busy = 1'b0;
    end
    if (cu_manual) begin
      cu_auto_busy = 1'b0;
      cu_valid = man_cu_valid;
      cu_first = man_cu_first;
      cu_data = man_cu_data;
      cu_desc = man_cu_desc;
    end else if (!cu_auto_busy) begin
      cu_rng = xorshift(cu_rng);
      if (cu_next < cu_limit && (cu_rng % 100) >= cu_gap_pct) begin
        cu_valid = 1'b1;
        cu_first = (cu_next % CU_BEATS) == 0;
        cu_data = cu_mem[cu_next][63:0];
        cu_desc = cu_mem[cu_next][95:64];
        cu_auto_busy = 1'b1;
      end else begin
        cu_valid = 1'b0;
      end
    end
  end

  // above stream
  int ab_next;
  int ab_limit;
  int ab_gap_pct;
  int unsigned ab_rng;
  bit ab_auto_busy;
  bit ab_manual;
  logic man_ab_valid;
  logic [79:0] man_ab_word;

  always @(negedge clk_core) begin
    if (ab_auto_busy && ab_hs) begin
      ab_next = ab_next + 1;
      ab_auto_busy = 1'b0;
    end
    if (ab_manual) begin
      ab_auto_busy = 1'b0;
      above_valid = man_ab_valid;
      above_half = man_ab_word[72];
      above_col = man_ab_word[71:64];
      above_data = man_ab_word[63:0];
    end else if (!ab_auto_busy) begin
      ab_rng = xorshift(ab_rng);
      if (ab_next < ab_limit && (ab_rng % 100) >= ab_gap_pct) begin
        above_valid = 1'b1;
        above_half = above_mem[ab_next][72];
        above_col = above_mem[ab_next][71:64];
        above_data = above_mem[ab_next][63:0];
        ab_auto_busy = 1'b1;
      end else begin
        above_valid = 1'b0;
      end
    end
  end

  // output readies
  int rec_ready_pct;
  int rec_stall_pct;
  int rec_stall_left;
  int rec_stop_at;
  int unsigned rec_rng;
  bit rec_hold_low;
  int ec_ready_pct;
  int ec_stall_pct;
  int ec_stall_left;
  int ec_stop_at;
  int unsigned ec_rng;
  bit ec_hold_low;
  bit ec_hold_last;
  longint ec_release_edge;

  always @(negedge clk_core) begin
    rec_rng = xorshift(rec_rng);
    if (rec_hold_low || rec_idx >= rec_stop_at) begin
      rec_ready = 1'b0;
    end else if (rec_stall_left > 0) begin
      rec_ready = 1'b0;
      rec_stall_left = rec_stall_left - 1;
    end else if (rec_stall_pct > 0 && (rec_rng % 1000) < rec_stall_pct) begin
      rec_ready = 1'b0;
      rec_stall_left = int'((rec_rng >> 10) % 600);
    end else begin
      rec_ready = ((rec_rng >> 20) % 100) < rec_ready_pct;
    end
  end

  always @(negedge clk_core) begin
    ec_rng = xorshift(ec_rng);
    if (ec_hold_last && (ec_idx % EC_BEATS) == EC_BEATS - 1) begin
      ec_ready = (core_edge + 1 == ec_release_edge);
    end else if (ec_hold_low || ec_idx >= ec_stop_at) begin
      ec_ready = 1'b0;
    end else if (ec_stall_left > 0) begin
      ec_ready = 1'b0;
      ec_stall_left = ec_stall_left - 1;
    end else if (ec_stall_pct > 0 && (ec_rng % 1000) < ec_stall_pct) begin
      ec_ready = 1'b0;
      ec_stall_left = int'((ec_rng >> 10) % 600);
    end else begin
      ec_ready = ((ec_rng >> 20) % 100) < ec_ready_pct;
    end
  end

  // core-side monitor
  bit core_seen_reset;
  bit core_rst_q1;
  bit core_rst_q2;
  bit enable_state;
  bit cu_hs;
  bit ab_hs;
  int cu_beats_hs;
  int cu_starts;
  longint last_cu_hs_edge;
  longint last_cu_start_edge;
  longint cu_start_limit_edge;
  int ab_beats_hs;
  longint last_ab_hs_edge;
  longint core_reset_m;
  int cu_total;
  int rec_idx;
  int ec_idx;
  bit rec_wait;
  logic [64:0] rec_held;
  bit ec_wait;
  logic [79:0] ec_held;
  longint rec_cu_edge [0:MAX_CU-1];
  longint ec_cu_edge [0:MAX_CU-1];
  realtime rec_cu_ns [0:MAX_CU-1];
  realtime ec_cu_ns [0:MAX_CU-1];
  longint last_ec_hs_edge;
  int ab_blocked_run;
  int ab_blocked_max;
  int cu_blocked_run;
  int cu_blocked_max;

  // sleep model, with work of uncertain length kept apart as possible work
  longint sleep_work_edge;
  longint sleep_maybe_edge;
  bit ctrl_enable;
  bit engine_enable;
  bit enable_uncertain;
  int wake_state;

  // register writes that the engine acts on, each from the clk_cfg edge at which it takes effect
  localparam int COMMAND_SLOTS = 4;
  longint command_edge [0:COMMAND_SLOTS-1];
  longint command_act_first [0:COMMAND_SLOTS-1];
  longint command_act_last [0:COMMAND_SLOTS-1];
  bit command_sure [0:COMMAND_SLOTS-1];
  bit command_enable [0:COMMAND_SLOTS-1];
  bit command_enable_value [0:COMMAND_SLOTS-1];
  int command_next;
  int writes_awake;
  int writes_asleep;
  int writes_in_reset;
  int writes_unknown;
  bit line_unwritten;
  bit cu_synced;
  int cu_partial;
  int cu_received;
  int partial_before;
  int held_before;
  int sleep_state;
  int cu_rule;
  int above_rule;
  longint cu_wake_edge;
  longint ab_wake_edge;
  int cu_wakes;
  int ab_wakes;
  int edges_asleep;
  int edges_awake_checked;
  int edges_unknown;

  function automatic int cu_out_done();
    return (rec_idx / CU_BEATS < ec_idx / EC_BEATS) ? rec_idx / CU_BEATS : ec_idx / EC_BEATS;
  endfunction

  // a possible command is work only maybe, like a W1C of zeros
  task automatic push_command(input longint edge_number, input bit sure, input bit enable, input bit enable_value);
    command_edge[command_next] = edge_number;
    command_act_first[command_next] = NEVER;
    command_act_last[command_next] = NEVER;
    command_sure[command_next] = sure;
    command_enable[command_next] = enable;
    command_enable_value[command_next] = enable_value;
    command_next = (command_next + 1) % COMMAND_SLOTS;
  endtask

  // a write is work from the edge after it takes effect up to the edge that acts on it
  function automatic int command_work(input longint edge_number);
    int state;
    state = ASLEEP;
    for (int i = 0; i < COMMAND_SLOTS; i++) begin
      if (command_edge[i] == NEVER || edge_number <= command_edge[i])
        continue;
      if (command_act_first[i] == NEVER) begin
        if (edge_number == command_edge[i] + 1 && command_sure[i])
          return AWAKE;
        if (edge_number <= command_edge[i] + 2)
          state = UNKNOWN;
      end else if (edge_number <= command_act_first[i] && command_sure[i]) begin
        return AWAKE;
      end else if (edge_number <= command_act_last[i]) begin
        state = UNKNOWN;
      end
    end
    return state;
  endfunction

  // writes that took effect at the last edge are acted on at this one if the engine was awake after it or in a
  // core reset, and otherwise at the next, once the write has woken the engine
  task automatic schedule_commands(input int state, input bit in_reset);
    for (int i = 0; i < COMMAND_SLOTS; i++) begin
      if (command_edge[i] != core_edge - 1)
        continue;
      if (in_reset || state == AWAKE) begin
        command_act_first[i] = core_edge;
        command_act_last[i] = core_edge;
      end else if (state == ASLEEP) begin
        command_act_first[i] = core_edge + 1;
        command_act_last[i] = core_edge + 1;
      end else begin
        command_act_first[i] = core_edge;
        command_act_last[i] = core_edge + 1;
      end
      if (in_reset)
        writes_in_reset = writes_in_reset + 1;
      else if (state == AWAKE)
        writes_awake = writes_awake + 1;
      else if (state == ASLEEP)
        writes_asleep = writes_asleep + 1;
      else
        writes_unknown = writes_unknown + 1;
      if (command_enable[i])
        cu_start_limit_edge = command_enable_value[i] ? 64'h7fff_ffff_ffff_ffff : command_act_last[i];
    end
  endtask

  // state in the cycle after an edge whose work is recorded
  function automatic int sleep_after(input longint edge_number);
    if (sleep_work_edge > edge_number - AWAKE_CYCLES)
      return AWAKE;
    if (sleep_maybe_edge > edge_number - AWAKE_CYCLES)
      return UNKNOWN;
    return ASLEEP;
  endfunction

  // state in the cycle after the next edge, if no valid is sampled there
  function automatic int sleep_next();
    longint next;
    next = core_edge + 1;
    if (!rst_core_n || core_rst_q1)
      return UNKNOWN;
    if (sleep_work_edge > next - AWAKE_CYCLES || cu_partial > 0 || cu_received > cu_out_done()
        || command_work(next) == AWAKE)
      return AWAKE;
    if (sleep_maybe_edge > next - AWAKE_CYCLES || line_unwritten || command_work(next) == UNKNOWN)
      return UNKNOWN;
    return ASLEEP;
  endfunction

  // readies of an awake engine in the cycle after the last edge
  function automatic int cu_ready_rule();
    if (cu_partial > 0)
      return 1;
    if (enable_uncertain)
      return UNKNOWN;
    if (!engine_enable)
      return 0;
    if (cu_received - cu_out_done() < 4)
      return 1;
    return UNKNOWN;
  endfunction

  // the word's write latency is not given, so only an engine with no assembled word waiting has a known ready
  function automatic int above_ready_rule();
    return line_unwritten ? UNKNOWN : 1;
  endfunction

  always @(posedge clk_core) begin
    cu_hs = 1'b0;
    ab_hs = 1'b0;
    partial_before = cu_partial;
    held_before = cu_received - cu_out_done();

    wake_state = UNKNOWN;

    // reset window from edge k+1 to m, and the edge after it
    if (core_rst_q1) begin
      if (cu_ready !== 1'b0 || above_ready !== 1'b0 || rec_valid !== 1'b0 || ec_valid !== 1'b0)
        fail($sformatf("core reset: cu_ready %b above_ready %b rec_valid %b ec_valid %b, all must be 0",
                       cu_ready, above_ready, rec_valid, ec_valid));
      schedule_commands(UNKNOWN, 1'b1);
    end else if (core_rst_q2) begin
      core_reset_m = core_edge - 1;
      if (above_ready !== 1'b1)
        fail($sformatf("above_ready %b at the first edge after the core reset, must be 1", above_ready));
      if (cu_ready !== enable_state)
        fail($sformatf("cu_ready %b at the first edge after the core reset, CTRL.ENABLE is %b", cu_ready, enable_state));
      if (rec_valid !== 1'b0 || ec_valid !== 1'b0)
        fail("an output is valid at the first edge after the core reset");
    end

    if (core_seen_reset && !core_rst_q1) begin
      if ($isunknown({cu_ready, above_ready, rec_valid, ec_valid}))
        fail("unknown value on a core-side valid or ready");
      if (rec_valid === 1'b1 && $isunknown(rec_last))
        fail("rec_last is unknown while rec_valid is 1");

      // sleep and wake
      sleep_state = sleep_after(core_edge - 1);
      cu_rule = cu_ready_rule();
      above_rule = above_ready_rule();
      if (above_ready === 1'b1)
        line_unwritten = 1'b0;
      if (sleep_state == ASLEEP)
        edges_asleep = edges_asleep + 1;
      else if (sleep_state == UNKNOWN)
        edges_unknown = edges_unknown + 1;
      else if (cu_rule != UNKNOWN || above_rule != UNKNOWN)
        edges_awake_checked = edges_awake_checked + 1;
      if (sleep_state == ASLEEP) begin
        wake_state = ASLEEP;
        if (cu_ready !== 1'b0 || above_ready !== 1'b0)
          fail($sformatf("engine asleep after edge %0d (last valid or work at edge %0d): cu_ready %b above_ready %b, both must be 0",
                         core_edge - 1, sleep_work_edge, cu_ready, above_ready));
      end else if (sleep_state == AWAKE) begin
        wake_state = AWAKE;
        if (cu_rule != UNKNOWN && cu_ready !== cu_rule[0])
          fail($sformatf("engine awake after edge %0d (last valid or work at edge %0d): cu_ready %b, the CU input rule gives %0d",
                         core_edge - 1, sleep_work_edge, cu_ready, cu_rule));
        if (above_rule != UNKNOWN && above_ready !== above_rule[0])
          fail($sformatf("engine awake after edge %0d (last valid or work at edge %0d): above_ready %b, the row-above rule gives %0d",
                         core_edge - 1, sleep_work_edge, above_ready, above_rule));
      end else if (cu_ready === 1'b1 || above_ready === 1'b1) begin
        // a sleeping engine holds both readies at 0, so either at 1 shows it awake and both rules apply
        wake_state = AWAKE;
        if ((cu_rule != UNKNOWN && cu_ready !== cu_rule[0]) || (above_rule != UNKNOWN && above_ready !== above_rule[0]))
          fail($sformatf("after edge %0d cu_ready %b and above_ready %b disagree with the rules (%0d, %0d) of an awake engine",
                         core_edge - 1, cu_ready, above_ready, cu_rule, above_rule));
      end else if (cu_rule == 1 || above_rule == 1) begin
        wake_state = ASLEEP;

        // a sleeping engine has had no work for the hold count, so work of uncertain length is over
        sleep_maybe_edge = NEVER;
        line_unwritten = 1'b0;
      end
      schedule_commands(wake_state, 1'b0);

      // input handshakes
      cu_hs = cu_valid && cu_ready;
      ab_hs = above_valid && above_ready;
      if (sleep_state == ASLEEP && cu_valid === 1'b1)
        cu_wake_edge = core_edge;
      if (sleep_state == ASLEEP && above_valid === 1'b1)
        ab_wake_edge = core_edge;
      if (cu_hs && cu_wake_edge == core_edge - 1)
        cu_wakes = cu_wakes + 1;
      if (ab_hs && ab_wake_edge == core_edge - 1)
        ab_wakes = ab_wakes + 1;
      if (cu_hs) begin
        if (cu_first) begin
          cu_synced = 1'b1;
          cu_partial = 1;
        end else if (cu_synced && cu_partial > 0) begin
          cu_partial = cu_partial + 1;
        end
        if (cu_partial == CU_BEATS) begin
          cu_partial = 0;
          cu_received = cu_received + 1;
        end
      end
      if (ab_hs && above_half)
        line_unwritten = 1'b1;
      if (cu_hs) begin
        cu_beats_hs = cu_beats_hs + 1;
        last_cu_hs_edge = core_edge;
        if (cu_first) begin
          cu_starts = cu_starts + 1;
          last_cu_start_edge = core_edge;
          if (core_edge > cu_start_limit_edge)
            fail($sformatf("a CU started at edge %0d, after edge %0d, the last at which CTRL.ENABLE allowed one",
                           core_edge, cu_start_limit_edge));
        end
      end
      if (ab_hs) begin
        ab_beats_hs = ab_beats_hs + 1;
        last_ab_hs_edge = core_edge;
      end
      ab_blocked_run = (above_valid && !above_ready) ? ab_blocked_run + 1 : 0;
      if (ab_blocked_run > ab_blocked_max)
        ab_blocked_max = ab_blocked_run;
      cu_blocked_run = (cu_valid && !cu_ready) ? cu_blocked_run + 1 : 0;
      if (cu_blocked_run > cu_blocked_max)
        cu_blocked_max = cu_blocked_run;

      // reconstruction output
      if (rec_wait) begin
        if (rec_valid !== 1'b1)
          fail("rec_valid fell before rec_ready");
        else if ({rec_last, rec_data} !== rec_held)
          fail("rec_data or rec_last changed while rec_ready was 0");
      end
      if (rec_valid && rec_ready) begin
        if (rec_idx >= cu_total * CU_BEATS) begin
          fail($sformatf("unexpected reconstruction beat %0d, %0d CUs were sent", rec_idx, cu_total));
        end else begin
          if (data_check && rec_data !== rec_mem[rec_idx])
            fail($sformatf("rec beat %0d (CU %0d beat %0d): got %h, expected %h", rec_idx, rec_idx / CU_BEATS,
                           rec_idx % CU_BEATS, rec_data, rec_mem[rec_idx]));
          if (rec_last !== ((rec_idx % CU_BEATS) == CU_BEATS - 1))
            fail($sformatf("rec_last %b on beat %0d of CU %0d", rec_last, rec_idx % CU_BEATS, rec_idx / CU_BEATS));
          if ((rec_idx % CU_BEATS) == CU_BEATS - 1) begin
            rec_cu_edge[rec_idx / CU_BEATS] = core_edge;
            rec_cu_ns[rec_idx / CU_BEATS] = $realtime;
          end
        end
        rec_idx = rec_idx + 1;
      end
      rec_wait = rec_valid && !rec_ready;
      rec_held = {rec_last, rec_data};

      // entropy-coder output
      if (ec_wait) begin
        if (ec_valid !== 1'b1)
          fail("ec_valid fell before ec_ready");
        else if ({ec_side, ec_data} !== ec_held)
          fail("ec_data or ec_side changed while ec_ready was 0");
      end
      if (ec_valid && ec_ready) begin
        if (ec_idx >= cu_total * EC_BEATS) begin
          fail($sformatf("unexpected entropy-coder beat %0d, %0d CUs were sent", ec_idx, cu_total));
        end else begin
          if (data_check && {ec_side, ec_data} !== ec_mem[ec_idx])
            fail($sformatf("ec beat %0d (CU %0d beat %0d): got side %h data %h, expected side %h data %h", ec_idx,
                           ec_idx / EC_BEATS, ec_idx % EC_BEATS, ec_side, ec_data, ec_mem[ec_idx][79:64],
                           ec_mem[ec_idx][63:0]));
          if ((ec_idx % EC_BEATS) == EC_BEATS - 1) begin
            ec_cu_edge[ec_idx / EC_BEATS] = core_edge;
            ec_cu_ns[ec_idx / EC_BEATS] = $realtime;
            last_ec_hs_edge = core_edge;
          end
        end
        ec_idx = ec_idx + 1;
      end
      ec_wait = ec_valid && !ec_ready;
      ec_held = {ec_side, ec_data};
    end

    // a core reset drops every CU and restarts both outputs at a packet boundary
    if (!rst_core_n) begin
      core_seen_reset = 1'b1;
      rec_wait = 1'b0;
      ec_wait = 1'b0;
      rec_idx = 0;
      ec_idx = 0;
    end

    // work and valids of this edge; a reset pin sampled 0 cancels all earlier ones
    if (!rst_core_n) begin
      sleep_work_edge = NEVER;
      sleep_maybe_edge = NEVER;
      cu_synced = 1'b0;
      cu_partial = 0;
      cu_received = 0;
      line_unwritten = 1'b0;
    end else if (core_seen_reset) begin
      if (core_rst_q1 || cu_valid === 1'b1 || above_valid === 1'b1 || partial_before > 0 || cu_partial > 0
          || held_before > 0 || cu_received > cu_out_done() || command_work(core_edge) == AWAKE)
        sleep_work_edge = core_edge;
      if (line_unwritten || command_work(core_edge) == UNKNOWN)
        sleep_maybe_edge = core_edge;
    end

    // the engine applies a new ENABLE from the edge that acts on it
    for (int i = 0; i < COMMAND_SLOTS; i++) begin
      if (command_enable[i] && command_act_last[i] == core_edge) begin
        engine_enable = command_enable_value[i];
        enable_uncertain = 1'b0;
      end else if (command_enable[i] && command_act_first[i] == core_edge) begin
        enable_uncertain = 1'b1;
      end
    end
    core_rst_q2 = core_rst_q1;
    core_rst_q1 = !rst_core_n;
  end

  // axi4-lite slave model, which predicts every ready and valid
  bit cfg_seen_reset;
  bit cfg_rst_q1;
  bit model_aw_done;
  bit model_w_done;
  bit model_b_pend;
  bit model_r_pend;
  bit b_wait;
  bit r_wait;
  logic [1:0] b_held;
  logic [33:0] r_held;
  longint aw_hs_edge;
  longint w_hs_edge;
  longint b_hs_edge;
  longint ar_hs_edge;
  longint r_hs_edge;
  logic [1:0] b_hs_resp;
  logic [31:0] r_hs_data;
  logic [1:0] r_hs_resp;
  longint cfg_reset_k;
  longint cfg_reset_m;
  logic [11:0] cfg_write_addr;
  logic [31:0] cfg_write_data;
  logic [3:0] cfg_write_strb;

  // commands that the engine acts on, and the ENABLE value
  task automatic write_takes_effect();
    if (cfg_write_addr[11:2] == 10'd0 && cfg_write_strb[0]) begin
      if (cfg_write_data[0] != ctrl_enable || cfg_write_data[1])
        push_command(core_edge, 1'b1, cfg_write_data[0] != ctrl_enable, cfg_write_data[0]);
      ctrl_enable = cfg_write_data[0];
    end

    // the interface does not say whether a write of zeros to the W1C bits counts as a W1C
    if (cfg_write_addr[11:2] == 10'd1 && cfg_write_strb[1])
      push_command(core_edge, cfg_write_data[9:8] != 2'b00, 1'b0, 1'b0);
  endtask

  always @(posedge clk_cfg) begin
    if (cfg_rst_q1) begin
      if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0 || cfg_bvalid !== 1'b0
          || cfg_rvalid !== 1'b0)
        fail($sformatf("configuration reset: awready %b wready %b arready %b bvalid %b rvalid %b, all must be 0",
                       cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid));
    end else if (cfg_seen_reset) begin
      if ($isunknown({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid}))
        fail("unknown value on an AXI ready or valid");
      if (cfg_awready !== (!model_aw_done && !model_b_pend))
        fail($sformatf("cfg_awready %b, expected %b", cfg_awready, !model_aw_done && !model_b_pend));
      if (cfg_wready !== (!model_w_done && !model_b_pend))
        fail($sformatf("cfg_wready %b, expected %b", cfg_wready, !model_w_done && !model_b_pend));
      if (cfg_bvalid !== model_b_pend)
        fail($sformatf("cfg_bvalid %b, expected %b", cfg_bvalid, model_b_pend));
      if (cfg_arready !== !model_r_pend)
        fail($sformatf("cfg_arready %b, expected %b", cfg_arready, !model_r_pend));
      if (cfg_rvalid !== model_r_pend)
        fail($sformatf("cfg_rvalid %b, expected %b", cfg_rvalid, model_r_pend));
      if (cfg_bvalid === 1'b1 && $isunknown(cfg_bresp))
        fail("cfg_bresp is unknown while cfg_bvalid is 1");
      if (cfg_rvalid === 1'b1 && $isunknown(cfg_rresp))
        fail("cfg_rresp is unknown while cfg_rvalid is 1");
      if (b_wait && cfg_bresp !== b_held)
        fail("cfg_bresp changed while cfg_bready was 0");
      if (r_wait && {cfg_rresp, cfg_rdata} !== r_held)
        fail("cfg_rdata or cfg_rresp changed while cfg_rready was 0");
    end

    if (!rst_cfg_n) begin
      if (!cfg_rst_q1) begin
        cfg_reset_k = core_edge;

        // ENABLE falls at clk_cfg edge k+1, two clk_core edges later, and is acted on as a write there
        if (ctrl_enable)
          push_command(core_edge + 2, 1'b1, 1'b1, 1'b0);
      end
      ctrl_enable = 1'b0;
      cfg_seen_reset = 1'b1;
      model_aw_done = 1'b0;
      model_w_done = 1'b0;
      model_b_pend = 1'b0;
      model_r_pend = 1'b0;
      b_wait = 1'b0;
      r_wait = 1'b0;
    end else if (cfg_seen_reset) begin
      if (cfg_awvalid && cfg_awready) begin
        model_aw_done = 1'b1;
        aw_hs_edge = core_edge;
        cfg_write_addr = cfg_awaddr;
      end
      if (cfg_wvalid && cfg_wready) begin
        model_w_done = 1'b1;
        w_hs_edge = core_edge;
        cfg_write_data = cfg_wdata;
        cfg_write_strb = cfg_wstrb;
      end
      if (cfg_bvalid && cfg_bready) begin
        model_b_pend = 1'b0;
        b_hs_edge = core_edge;
        b_hs_resp = cfg_bresp;
      end else if (model_aw_done && model_w_done) begin
        model_b_pend = 1'b1;
        model_aw_done = 1'b0;
        model_w_done = 1'b0;
        write_takes_effect();
      end
      if (cfg_rvalid && cfg_rready) begin
        model_r_pend = 1'b0;
        r_hs_edge = core_edge;
        r_hs_data = cfg_rdata;
        r_hs_resp = cfg_rresp;
      end else if (cfg_arvalid && cfg_arready) begin
        model_r_pend = 1'b1;
        ar_hs_edge = core_edge;
      end
      b_wait = cfg_bvalid && !cfg_bready;
      b_held = cfg_bresp;
      r_wait = cfg_rvalid && !cfg_rready;
      r_held = {cfg_rresp, cfg_rdata};
    end
    if (cfg_rst_q1 && rst_cfg_n)
      cfg_reset_m = core_edge;
    cfg_rst_q1 = !rst_cfg_n;
  end

  // axi4-lite master
  task automatic axi_write_ordered(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                   input int aw_delay, input int w_delay, input int b_delay,
                                   output logic [1:0] resp);
    longint start;
    bit aw_sent;
    bit w_sent;
    start = core_edge;
    aw_sent = 1'b0;
    w_sent = 1'b0;
    cfg_bready = 1'b0;
    for (int step = 0; !(aw_sent && w_sent); step++) begin
      if (step == aw_delay && !aw_sent) begin
        cfg_awvalid = 1'b1;
        cfg_awaddr = addr;
      end
      if (step == w_delay && !w_sent) begin
        cfg_wvalid = 1'b1;
        cfg_wdata = data;
        cfg_wstrb = strb;
      end
      tick();
      if (cfg_awvalid && aw_hs_edge > start) begin
        cfg_awvalid = 1'b0;
        aw_sent = 1'b1;
      end
      if (cfg_wvalid && w_hs_edge > start) begin
        cfg_wvalid = 1'b0;
        w_sent = 1'b1;
      end
    end
    ticks(b_delay);
    cfg_bready = 1'b1;
    while (b_hs_edge <= start)
      tick();
    resp = b_hs_resp;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    axi_write_ordered(addr, data, strb, 0, 0, 0, resp);
  endtask

  task automatic axi_read_delayed(input logic [11:0] addr, input int r_delay, output logic [31:0] data,
                                  output logic [1:0] resp);
    longint start;
    start = core_edge;
    cfg_arvalid = 1'b1;
    cfg_araddr = addr;
    cfg_rready = (r_delay == 0);
    while (ar_hs_edge <= start)
      tick();
    cfg_arvalid = 1'b0;
    ticks(r_delay);
    cfg_rready = 1'b1;
    while (r_hs_edge <= start)
      tick();
    data = r_hs_data;
    resp = r_hs_resp;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_read_delayed(addr, 0, data, resp);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("write of %h to %h: response %b, expected OKAY", data, addr, resp));
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("read of %h: response %b, expected OKAY", addr, resp));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_ok(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic set_enable(input bit on);
    write_ok(REG_CTRL, {31'd0, on}, 4'hF);
    enable_state = on;
    ticks(ENABLE_WAIT);
  endtask

  // the run's intended case: the write at this edge found the engine awake (acted on at e+1) or asleep (e+2)
  task automatic expect_wake_case(input longint edge_number, input bit asleep, input string what);
    longint act;
    bit found;
    act = edge_number + (asleep ? 2 : 1);
    found = 1'b0;
    for (int i = 0; i < COMMAND_SLOTS; i++) begin
      if (command_edge[i] == edge_number && command_sure[i]) begin
        found = 1'b1;
        if (command_act_first[i] != act || command_act_last[i] != act)
          fail($sformatf("%s: the write of edge %0d is acted on at edges %0d to %0d by the sleep state, the run needs %0d (engine %s)",
                         what, edge_number, command_act_first[i], command_act_last[i], act, asleep ? "asleep" : "awake"));
      end
    end
    if (!found)
      fail($sformatf("%s: no register write for the engine took effect at edge %0d", what, edge_number));
  endtask

  task automatic wait_asleep(input int limit, input string what);
    longint deadline;
    deadline = core_edge + limit;
    while (!(sleep_after(core_edge) == ASLEEP && sleep_next() == ASLEEP) && core_edge < deadline)
      tick();
    if (core_edge >= deadline)
      fail($sformatf("%s: the engine is not known to sleep after %0d cycles", what, limit));
  endtask

  // run steps
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    ticks(8);
    while (core_edge % 2 == 0)
      tick();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    ticks(4);
  endtask

  // a line word waits while the word before it at its column is unread, so the above stream stops at the first
  // word that no CU of the run frees, and the engine can sleep at the end
  function automatic int line_beats_for(input int cus);
    int reads [0:255];
    int writes [0:255];
    int column;
    for (int i = 0; i < 256; i++) begin
      reads[i] = 0;
      writes[i] = 0;
    end
    for (int cu = 0; cu < cus; cu++) begin
      column = int'(desc_of(cu)[7:0]);
      if (desc_of(cu)[15])
        reads[column] = reads[column] + 1;
      if (desc_of(cu)[16] && column < 255)
        reads[column + 1] = reads[column + 1] + 1;
    end
    for (int i = 0; i < num_above; i++) begin
      column = int'(above_mem[i][71:64]);
      if (above_mem[i][72] == 1'b0) begin
        if (writes[column] > reads[column])
          return i;
        writes[column] = writes[column] + 1;
      end
    end
    return num_above;
  endfunction

  task automatic start_streams(input int cus);
    cu_total = cus;
    cu_limit = cus * CU_BEATS;
    ab_limit = num_above;
  endtask

  task automatic wait_outputs(input int cus, input int timeout_cycles, input string what);
    longint deadline;
    deadline = core_edge + timeout_cycles;
    while ((rec_idx < cus * CU_BEATS || ec_idx < cus * EC_BEATS) && core_edge < deadline)
      tick();
    if (rec_idx < cus * CU_BEATS || ec_idx < cus * EC_BEATS)
      fail($sformatf("%s: %0d of %0d reconstruction beats and %0d of %0d entropy-coder beats after %0d cycles",
                     what, rec_idx, cus * CU_BEATS, ec_idx, cus * EC_BEATS, timeout_cycles));
  endtask

  task automatic check_quiet(input int cycles, input string what);
    int rec_before;
    int ec_before;
    rec_before = rec_idx;
    ec_before = ec_idx;
    for (int i = 0; i < cycles; i++) begin
      tick();
      if (rec_valid || ec_valid) begin
        fail($sformatf("%s: output valid while no output is due", what));
        break;
      end
    end
    if (rec_idx != rec_before || ec_idx != ec_before)
      fail({what, ": an output beat was sent"});
  endtask

  function automatic longint cu_done_edge(input int cu);
    return (rec_cu_edge[cu] > ec_cu_edge[cu]) ? rec_cu_edge[cu] : ec_cu_edge[cu];
  endfunction

  function automatic realtime cu_done_ns(input int cu);
    return (rec_cu_ns[cu] > ec_cu_ns[cu]) ? rec_cu_ns[cu] : ec_cu_ns[cu];
  endfunction

  function automatic int timeout_for(input int cus);
    return 6000 + cus * 4000;
  endfunction

  // status at the end of a stream
  task automatic check_final_status(input int cus, input string what);
    logic [31:0] data;
    read_ok(REG_STATUS, data);
    if (data !== 32'd0)
      fail($sformatf("%s: STATUS %h at the end, expected 0 (not busy, no error)", what, data));
    read_ok(REG_CU_COUNT, data);
    if (data !== 32'(cus))
      fail($sformatf("%s: CU_COUNT %0d, expected %0d", what, data, cus));
  endtask

  // runs
  task automatic run_workload();
    logic [31:0] capability;
    logic [31:0] turnaround_max;
    logic [31:0] cu_period;
    int lanes;
    int cycles_per_cu;
    longint span;
    $display("// review 5, 6, 8, 9: sustained workload, cycles per CU and strip turnaround against the model");
    load_set(set_name == "" ? "workload" : set_name);
    if (num_cu < FILL_CUS + 4) begin
      fail($sformatf("the workload set has %0d CUs, at least %0d are needed", num_cu, FILL_CUS + 4));
      finish_run();
    end
    power_on();
    read_ok(REG_CAPABILITY, capability);
    lanes = int'(capability[7:0]);
    if (capability[31:8] !== 24'h01_10)
      fail($sformatf("CAPABILITY %h: CU size and version must read 16 and 1", capability));
    if (lanes < 6 || lanes > 12)
      fail($sformatf("CAPABILITY gives %0d lanes, outside 6 to 12", lanes));
    set_enable(1'b1);
    start_streams(num_cu);
    wait_outputs(num_cu, timeout_for(num_cu), "workload");
    if (errors > 0)
      finish_run();

    span = cu_done_edge(num_cu - 1) - cu_done_edge(FILL_CUS);
    cycles_per_cu = int'((span + (num_cu - 1 - FILL_CUS) - 1) / (num_cu - 1 - FILL_CUS));
    read_ok(REG_TURNAROUND_MAX, turnaround_max);
    read_ok(REG_CU_PERIOD, cu_period);
    check_final_status(num_cu, "workload");
    figure_cycles_per_cu = cycles_per_cu;
    figure_lanes = lanes;
    figure_turnaround_max = int'(turnaround_max);
    $display("FIGURE cycles_per_cu %0d", cycles_per_cu);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE turnaround_max %0d", turnaround_max);
    $display("FIGURE cu_period %0d", cu_period);
    $display("FIGURE load_start_ns %0d", $rtoi(cu_done_ns(FILL_CUS)));
    $display("FIGURE load_end_ns %0d", $rtoi(cu_done_ns(num_cu - 3)));
    if (lanes > 0 && cycles_per_cu * lanes > CYCLES_X_LANES)
      fail($sformatf("%0d cycles per CU at %0d lanes, the limit is %0d", cycles_per_cu, lanes, CYCLES_X_LANES / lanes));
    if (turnaround_max > MAX_TURNAROUND || turnaround_max == 0)
      fail($sformatf("TURNAROUND_MAX is %0d, expected 1 to %0d", turnaround_max, MAX_TURNAROUND));
    if (cu_period == 0 || (lanes > 0 && cu_period * lanes > CYCLES_X_LANES))
      fail($sformatf("CU_PERIOD is %0d at %0d lanes", cu_period, lanes));

    // idle window with clocks running
    ticks(500);
    $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
    check_quiet(2000, "idle window");
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
  endtask

  task automatic run_stream(input string default_set, input int max_cus, input string what);
    int cus;
    load_set(set_name == "" ? default_set : set_name);
    cus = (max_cus > 0 && num_cu > max_cus) ? max_cus : num_cu;
    power_on();
    set_enable(1'b1);
    start_streams(cus);
    wait_outputs(cus, timeout_for(cus) * ((cu_gap_pct > 0 || rec_ready_pct < 100) ? 3 : 1), what);
    check_quiet(300, what);
    check_final_status(cus, what);
  endtask

  task automatic run_stalls();
    $display("// review 4: random back-pressure on both outputs and random gaps on both inputs, seed %0d", seed);
    cu_gap_pct = 30;
    ab_gap_pct = 50;
    rec_ready_pct = 60;
    ec_ready_pct = 60;
    rec_stall_pct = 2;
    ec_stall_pct = 2;
    run_stream("workload", 10, "stalls");
  endtask

  // the engine registers its reset once, so status is read from the fourth cycle of the reset on
  task automatic core_reset_core_status_reads(input logic [31:0] scratch);
    ticks(4);
    expect_reg(REG_STATUS, 32'd0, "STATUS during a core reset");
    expect_reg(REG_CU_COUNT, 32'd0, "CU_COUNT during a core reset");
    expect_reg(REG_TURNAROUND_MAX, 32'd0, "TURNAROUND_MAX during a core reset");
    expect_reg(REG_CU_PERIOD, 32'd0, "CU_PERIOD during a core reset");
    expect_reg(REG_CTRL, 32'd1, "CTRL during a core reset");
    expect_reg(REG_SCRATCH, scratch, "SCRATCH during a core reset");
  endtask

  task automatic run_reset_core();
    int cus;
    int stop_beat;
    int stop_above;
    int taken;
    longint deadline;
    longint enable_edge;
    logic [31:0] stopped_col;
    $display("// review 1, 3, 7: core reset alone in mid-traffic, transfers in the first cycle after it, row restart");
    load_set(set_name == "" ? "workload" : set_name);
    cus = num_cu > 6 ? 6 : num_cu;
    if (cus < 4) begin
      fail("the reset_core run needs at least 4 CUs");
      finish_run();
    end
    power_on();
    write_ok(REG_SCRATCH, 32'h5a5a_0001, 4'hF);
    cu_total = cus;

    // short core reset that starts asleep, with CU 0 beat 0 and the first above beat offered from its first cycle
    wait_asleep(20, "before the core reset at an idle engine");
    rst_core_n = 1'b0;
    tick();
    cu_manual = 1'b1;
    man_cu_valid = 1'b1;
    man_cu_first = 1'b1;
    man_cu_data = cu_mem[0][63:0];
    man_cu_desc = cu_mem[0][95:64];
    ab_manual = num_above > 0;
    man_ab_valid = 1'b1;
    man_ab_word = above_mem[0];

    // ENABLE written at edge m-1 inside the reset is acted on at m, so the CU is taken at m+1
    enable_edge = cfg_edge_from(core_edge + 3);
    fork
      write_at(enable_edge, REG_CTRL, 32'd1);
      begin
        tick_to(enable_edge);
        rst_core_n = 1'b1;
        enable_state = 1'b1;
      end
    join
    expect_wake_case(enable_edge, 1'b0, "ENABLE written at edge m-1 of a core reset");
    if (core_reset_m != enable_edge + 1)
      fail($sformatf("the core reset ended at edge %0d, the run needs %0d", core_reset_m, enable_edge + 1));
    deadline = core_edge + 20;
    while (cu_beats_hs == 0 && core_edge < deadline)
      tick();
    if (last_cu_hs_edge != core_reset_m + 1)
      fail($sformatf("CU beat offered since the reset was taken at edge %0d, expected %0d (m+1)", last_cu_hs_edge,
                     core_reset_m + 1));
    if (num_above > 0 && last_ab_hs_edge != core_reset_m + 1)
      fail($sformatf("above beat offered since the reset was taken at edge %0d, expected %0d (m+1)",
                     last_ab_hs_edge, core_reset_m + 1));
    cu_next = 1;
    ab_next = num_above > 0 ? 1 : 0;
    cu_manual = 1'b0;
    ab_manual = 1'b0;

    // run up to beat 12 of CU 3, mid-word on the above stream and mid-packet on both outputs
    stop_beat = 3 * CU_BEATS + 12;
    stopped_col = {24'd0, desc_of(2)[7:0]};
    stop_above = -1;
    for (int i = 0; i < num_above; i++) begin
      if (stop_above < 0 && above_mem[i][72] == 1'b0 && {24'd0, above_mem[i][71:64]} > stopped_col + 1)
        stop_above = i;
    end
    if (stop_above < 0) begin
      fail("the reset_core run found no line word after the first three CUs to cut in half");
      stop_above = num_above > 0 ? num_above - 1 : 0;
    end
    cu_limit = stop_beat;
    ab_limit = stop_above + 1;
    rec_stop_at = 10;
    ec_stop_at = 20;
    deadline = core_edge + timeout_for(4);
    while (!(cu_beats_hs == stop_beat && ab_beats_hs == 1 + stop_above && rec_idx == 10 && ec_idx == 20
             && rec_valid && ec_valid) && core_edge < deadline)
      tick();
    if (core_edge >= deadline) begin
      fail($sformatf("reset_core did not reach its reset point: %0d CU beats, %0d above beats, rec %0d, ec %0d",
                     cu_beats_hs, ab_beats_hs, rec_idx, ec_idx));
      finish_run();
    end

    // core reset with beat 12 and the second half offered from its first cycle, and AXI reads of core status
    rst_core_n = 1'b0;
    tick();
    cu_manual = 1'b1;
    man_cu_valid = 1'b1;
    man_cu_first = 1'b0;
    man_cu_data = cu_mem[stop_beat][63:0];
    man_cu_desc = cu_mem[stop_beat][95:64];
    ab_manual = 1'b1;
    man_ab_valid = 1'b1;
    man_ab_word = above_mem[stop_above + 1];
    fork
      core_reset_core_status_reads(32'h5a5a_0001);
      ticks(40);
    join
    man_ab_word = above_mem[0];
    rec_stop_at = 1 << 30;
    ec_stop_at = 1 << 30;
    rst_core_n = 1'b1;
    tick();

    // the rest of the cut CU is taken from edge m+1 and discarded, then the row restarts with its line
    for (int beat = stop_beat; beat < 4 * CU_BEATS; beat++) begin
      man_cu_data = cu_mem[beat][63:0];
      man_cu_desc = cu_mem[beat][95:64];
      if (beat == stop_beat + 1) begin
        if (last_cu_hs_edge != core_reset_m + 1)
          fail($sformatf("CU beat offered through the core reset was taken at edge %0d, expected %0d (m+1)",
                         last_cu_hs_edge, core_reset_m + 1));
        if (last_ab_hs_edge != core_reset_m + 1)
          fail($sformatf("above beat offered through the core reset was taken at edge %0d, expected %0d (m+1)",
                         last_ab_hs_edge, core_reset_m + 1));
        ab_next = 1;
        ab_limit = num_above;
        ab_manual = 1'b0;
      end
      taken = cu_beats_hs;
      deadline = core_edge + 200;
      tick();
      while (cu_beats_hs == taken && core_edge < deadline)
        tick();
      if (cu_beats_hs == taken)
        fail("the CU port did not take the stray beats after the core reset");
    end
    man_cu_valid = 1'b0;
    cu_next = 0;
    cu_limit = cus * CU_BEATS;
    cu_manual = 1'b0;
    wait_outputs(cus, timeout_for(cus), "reset_core after the reset");
    check_quiet(300, "reset_core");
    check_final_status(cus, "reset_core");
  endtask

  task automatic run_reset_cfg();
    int cus;
    int accepted;
    longint deadline;
    longint start;
    longint fall;
    $display("// review 7: configuration reset alone in mid-traffic, AXI access in the first cycle after it");
    load_set(set_name == "" ? "workload" : set_name);
    cus = num_cu > 8 ? 8 : num_cu;
    if (cus < 4) begin
      fail("the reset_cfg run needs at least 4 CUs");
      finish_run();
    end
    power_on();
    write_ok(REG_SCRATCH, 32'h1234_5678, 4'hF);
    set_enable(1'b1);
    start_streams(cus);
    ab_limit = line_beats_for(cus);
    deadline = core_edge + timeout_for(3);
    while (cu_beats_hs < 2 * CU_BEATS + 12 && core_edge < deadline)
      tick();

    // a write whose data never comes, then the reset with a write and a read offered from its first cycle
    start = core_edge;
    cfg_awvalid = 1'b1;
    cfg_awaddr = REG_SCRATCH;
    while (aw_hs_edge <= start)
      tick();
    cfg_awvalid = 1'b0;
    tick();
    rst_cfg_n = 1'b0;
    tick();
    enable_state = 1'b0;
    cfg_awvalid = 1'b1;
    cfg_awaddr = REG_SCRATCH;
    cfg_wvalid = 1'b1;
    cfg_wdata = 32'hcafe_0002;
    cfg_wstrb = 4'hF;
    cfg_bready = 1'b1;
    cfg_arvalid = 1'b1;
    cfg_araddr = REG_CTRL;
    cfg_rready = 1'b1;
    if (cu_beats_hs % CU_BEATS == 0)
      fail($sformatf("the configuration reset fell between CUs (%0d beats taken), not inside one", cu_beats_hs));
    ticks(6);
    while (core_edge % 2 == 1)
      tick();
    rst_cfg_n = 1'b1;
    start = core_edge;
    while (!(aw_hs_edge > start && w_hs_edge > start && ar_hs_edge > start) && core_edge < start + 20)
      tick();
    if (aw_hs_edge != cfg_reset_m + 2 || w_hs_edge != cfg_reset_m + 2 || ar_hs_edge != cfg_reset_m + 2)
      fail($sformatf("AXI transfers offered through the configuration reset were taken at edges %0d %0d %0d, expected %0d (m+1)",
                     aw_hs_edge, w_hs_edge, ar_hs_edge, cfg_reset_m + 2));
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    while ((r_hs_edge < ar_hs_edge || b_hs_edge < w_hs_edge) && core_edge < start + 40)
      tick();
    if (r_hs_data !== 32'd0 || r_hs_resp !== RESP_OKAY)
      fail($sformatf("CTRL read in the first cycle after the configuration reset gave %h resp %b, expected 0 OKAY",
                     r_hs_data, r_hs_resp));
    if (b_hs_resp !== RESP_OKAY)
      fail("write in the first cycle after the configuration reset was not OKAY");
    expect_wake_case(cfg_reset_k + 2, 1'b0, "ENABLE fall of a configuration reset in mid-traffic");
    expect_reg(REG_SCRATCH, 32'hcafe_0002, "SCRATCH written in the first cycle after the configuration reset");

    // the engine finishes what it took and then holds cu_ready low
    ticks(ENABLE_WAIT + 4);
    accepted = cu_starts;
    if (accepted < 3)
      fail($sformatf("only %0d CUs started before the configuration reset", accepted));
    wait_outputs(accepted, timeout_for(accepted), "reset_cfg, accepted CUs");
    check_quiet(500, "reset_cfg with CTRL.ENABLE at 0");
    if (cu_starts != accepted)
      fail("a CU was taken while CTRL.ENABLE was 0");
    if (!cu_valid)
      fail("the bench did not offer the next CU while CTRL.ENABLE was 0");
    check_final_status(accepted, "reset_cfg before ENABLE is set again");

    set_enable(1'b1);
    wait_outputs(cus, timeout_for(cus), "reset_cfg after ENABLE is set again");
    check_quiet(300, "reset_cfg");
    check_final_status(cus, "reset_cfg");

    // at a sleeping engine ENABLE falls at clk_cfg edge k+1 and is acted on one edge late, so cu_ready shows the
    // old value for one cycle
    wait_asleep(20, "before the configuration reset at an idle engine");
    tick_to(cfg_edge_from(core_edge + 2) - 1);
    rst_cfg_n = 1'b0;
    tick();
    enable_state = 1'b0;
    fall = cfg_reset_k + 2;
    while (core_edge <= fall + AWAKE_CYCLES + 3) begin
      if (cu_ready !== (core_edge == fall + 1)
          || above_ready !== (core_edge > fall && core_edge <= fall + AWAKE_CYCLES + 1))
        fail($sformatf("configuration reset at a sleeping engine, %0d edges after ENABLE fell at edge %0d: cu_ready %b above_ready %b",
                       core_edge - fall, fall, cu_ready, above_ready));
      tick();
    end
    expect_wake_case(fall, 1'b1, "ENABLE fall of a configuration reset at a sleeping engine");
    while (core_edge % 2 == 1)
      tick();
    rst_cfg_n = 1'b1;
    ticks(4);
    expect_reg(REG_CTRL, 32'd0, "CTRL after the configuration reset at an idle engine");
  endtask

  task automatic run_idle();
    longint enable_edge;
    longint start;
    int starts;
    int wakes;
    int first_repeat;
    bit awake;
    $display("// review 1: idle engine with clocks running, above words and a CU at a sleeping engine, ENABLE while idle");
    load_set(set_name == "" ? "single4" : set_name);
    if (num_cu < 3) begin
      fail("the idle run needs at least three CUs");
      finish_run();
    end

    // the reset is work up to edge m, so above_ready holds for the hold count after it and the engine then sleeps
    power_on();
    for (int i = 0; i < 300; i++) begin
      tick();
      awake = core_edge - core_reset_m < AWAKE_CYCLES;
      if (above_ready !== awake || cu_ready !== 1'b0)
        fail($sformatf("idle after reset with ENABLE 0, %0d edges after m: above_ready %b cu_ready %b, expected %b and 0",
                       core_edge - core_reset_m, above_ready, cu_ready, awake));
    end
    check_quiet(10, "idle after reset");

    // ENABLE set at edge e while asleep wakes the engine at e+1 and is acted on at e+2, which starts the hold count
    write_ok(REG_CTRL, 32'd1, 4'hF);
    enable_state = 1'b1;
    enable_edge = w_hs_edge;
    expect_wake_case(enable_edge, 1'b1, "ENABLE set at an idle engine");
    if (core_edge > enable_edge + 2)
      fail($sformatf("the ENABLE write at edge %0d returned at edge %0d, too late to see its wake", enable_edge, core_edge));
    for (int i = 0; i < 300; i++) begin
      awake = core_edge > enable_edge && core_edge - enable_edge <= AWAKE_CYCLES + 1;
      if (cu_ready !== (awake && core_edge > enable_edge + 1) || above_ready !== awake)
        fail($sformatf("ENABLE set while asleep at edge %0d, %0d edges later: cu_ready %b above_ready %b, expected %b and %b",
                       enable_edge, core_edge - enable_edge, cu_ready, above_ready, awake && core_edge > enable_edge + 1,
                       awake));
      tick();
    end

    // above words arrive at a sleeping engine, up to the first column that is sent again
    first_repeat = num_above;
    for (int i = num_above - 1; i >= 0; i--) begin
      for (int j = 0; j < i; j++) begin
        if (above_mem[j][72:64] == above_mem[i][72:64])
          first_repeat = i;
      end
    end
    cu_total = num_cu;
    wait_asleep(20, "before the first line word");
    wakes = ab_wakes;
    ab_limit = first_repeat;
    start = core_edge;
    while (ab_beats_hs < first_repeat && core_edge < start + 1000)
      tick();
    if (ab_beats_hs < first_repeat)
      fail($sformatf("a sleeping engine took %0d of %0d above beats", ab_beats_hs, first_repeat));
    if (ab_wakes != wakes + 1)
      fail($sformatf("%0d above beats were taken one edge after a sleeping engine sampled above_valid, expected 1",
                     ab_wakes - wakes));
    check_quiet(300, "idle with the line written");

    // one CU alone, with no further traffic
    wait_asleep(20, "before the single CU");
    wakes = cu_wakes;
    cu_limit = CU_BEATS;
    wait_outputs(1, timeout_for(1), "single CU at a sleeping engine");
    if (cu_wakes != wakes + 1)
      fail($sformatf("%0d CU beats were taken one edge after a sleeping engine sampled cu_valid, expected 1",
                     cu_wakes - wakes));
    check_quiet(500, "after a single CU");

    // ENABLE cleared at edge e while asleep: the engine wakes with cu_ready 1 after e+1, so a CU offered then is
    // taken at e+2 and whole
    wait_asleep(20, "before ENABLE is cleared");
    starts = cu_starts;
    enable_edge = cfg_edge_from(core_edge + 4);
    fork
      write_at(enable_edge, REG_CTRL, 32'd0);
      begin
        tick_to(enable_edge + 1);
        cu_limit = 2 * CU_BEATS;
      end
    join
    enable_state = 1'b0;
    expect_wake_case(enable_edge, 1'b1, "ENABLE cleared at an idle engine");
    ab_limit = num_above;
    start = core_edge;
    while (cu_beats_hs < 2 * CU_BEATS && core_edge < start + 200)
      tick();
    if (cu_starts != starts + 1 || last_cu_start_edge != enable_edge + 2 || cu_beats_hs != 2 * CU_BEATS)
      fail($sformatf("ENABLE cleared at edge %0d while asleep: the CU offered after edge %0d started at edge %0d (%0d starts, %0d beats), expected edge %0d and %0d beats",
                     enable_edge, enable_edge + 1, last_cu_start_edge, cu_starts - starts, cu_beats_hs, enable_edge + 2,
                     2 * CU_BEATS));

    // the next CU waits while ENABLE is 0
    cu_limit = 3 * CU_BEATS;
    starts = cu_starts;
    for (int i = 0; i < 400; i++) begin
      tick();
      if (cu_ready !== 1'b0) begin
        fail("cu_ready is 1 while CTRL.ENABLE is 0");
        break;
      end
    end
    if (cu_starts != starts)
      fail("a CU was taken while CTRL.ENABLE was 0");
    write_ok(REG_CTRL, 32'd1, 4'hF);
    enable_state = 1'b1;
    enable_edge = w_hs_edge;
    while (cu_starts == starts && core_edge < enable_edge + 100)
      tick();
    if (cu_starts == starts || last_cu_start_edge != enable_edge + 2)
      fail($sformatf("CU offered while ENABLE was 0 was taken at edge %0d, ENABLE was set at edge %0d, so expected %0d",
                     last_cu_start_edge, enable_edge, enable_edge + 2));

    // the rest back to back
    cu_limit = num_cu * CU_BEATS;
    wait_outputs(num_cu, timeout_for(num_cu), "idle run, back-to-back CUs");
    check_quiet(300, "idle run");
    check_final_status(num_cu, "idle run");
  endtask

  task automatic run_line();
    int first;
    int rest;
    longint deadline;
    bit repeated;
    $display("// review 4: a CU before its above words, and a long row with ec_ready low against the line flags");
    load_set(set_name == "" ? "edges" : set_name);
    first = -1;
    for (int cu = 0; cu < num_cu; cu++) begin
      if (first < 0 && (desc_of(cu)[15] || desc_of(cu)[16]))
        first = cu;
    end
    if (first < 0) begin
      fail("the line run needs a CU that reads the line");
      finish_run();
    end
    repeated = 1'b0;
    for (int i = 0; i < num_above; i++) begin
      for (int j = i + 1; j < num_above; j++) begin
        if (above_mem[i][72:64] == above_mem[j][72:64])
          repeated = 1'b1;
      end
    end
    power_on();
    set_enable(1'b1);

    // the CU comes first and must wait for its words
    cu_total = num_cu;
    cu_limit = (first + 1) * CU_BEATS;
    ab_limit = 0;
    deadline = core_edge + timeout_for(first + 1);
    while (cu_beats_hs < (first + 1) * CU_BEATS && core_edge < deadline)
      tick();
    ticks(1500);
    if (rec_idx > first * CU_BEATS || ec_idx > first * EC_BEATS)
      fail($sformatf("CU %0d gave output before its above words were sent", first));
    ab_limit = num_above;

    // then the whole set with ec_ready held low until the engine pushes back on its inputs
    rest = num_cu - first - 1;
    cu_limit = num_cu * CU_BEATS;
    ec_hold_low = 1'b1;
    deadline = core_edge + 20000;
    while (cu_blocked_run < 1000 && cu_beats_hs < num_cu * CU_BEATS && core_edge < deadline)
      tick();
    if (rest >= 6 && cu_blocked_run < 1000)
      fail("the engine did not hold cu_ready low while ec_ready was held low");
    ticks(2000);
    ec_hold_low = 1'b0;
    $display("FIGURE above_blocked_cycles %0d", ab_blocked_max);
    $display("FIGURE cu_blocked_cycles %0d", cu_blocked_max);
    if (!repeated)
      $display("note: no line column is sent twice in set %s, so no write waited for a read", set_name);
    wait_outputs(num_cu, timeout_for(num_cu), "line run");
    check_quiet(300, "line run");
    check_final_status(num_cu, "line run");
  endtask

  // axi run helpers
  task automatic write_resp(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input logic [1:0] expected, input string what);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== expected)
      fail($sformatf("%s: write to %h gave response %b, expected %b", what, addr, resp, expected));
  endtask

  task automatic read_resp(input logic [11:0] addr, input logic [1:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== expected)
      fail($sformatf("%s: read of %h gave response %b, expected %b", what, addr, resp, expected));
  endtask

  // a CU beat with cu_first, placed at a chosen edge, cuts the partial CU before it
  task automatic cut_beat_at(input longint edge_number, input logic [31:0] desc);
    int state;
    int taken;
    tick_to(edge_number - 2);
    taken = cu_beats_hs;
    cu_manual = 1'b1;
    man_cu_first = 1'b1;
    man_cu_data = 64'h0123_4567_89ab_cdef;
    man_cu_desc = desc;

    // a sleeping engine takes the beat one edge after it samples valid, so valid rises one edge early
    state = sleep_next();
    if (state == UNKNOWN)
      fail($sformatf("cu_first beat meant for edge %0d: the sleep state before that edge is not known", edge_number));
    if (state == ASLEEP && sleep_after(core_edge) != ASLEEP)
      fail($sformatf("cu_first beat meant for edge %0d: the hold count ends after edge %0d, so no beat can be placed there",
                     edge_number, core_edge));
    man_cu_valid = (state == ASLEEP);
    tick();
    man_cu_valid = 1'b1;
    tick();
    man_cu_valid = 1'b0;
    if (last_cu_hs_edge != edge_number || cu_beats_hs != taken + 1)
      fail($sformatf("cu_first beat meant for edge %0d (engine %s before it) was taken at edge %0d, %0d beats taken",
                     edge_number, state == ASLEEP ? "asleep" : "awake", last_cu_hs_edge, cu_beats_hs - taken));
  endtask

  // back-to-back reads, one every four clk_core edges, until (data & mask) == value
  task automatic read_train(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            output longint seen_edge);
    logic [31:0] data;
    logic [1:0] resp;
    seen_edge = -1;
    for (int i = 0; i < 40 && seen_edge < 0; i++) begin
      axi_read(addr, data, resp);
      if ((data & mask) == value)
        seen_edge = ar_hs_edge;
    end
    if (seen_edge < 0)
      fail($sformatf("register %h never read %h under mask %h", addr, value, mask));
  endtask

  // next clk_cfg edge (odd core edge) at or after a core edge
  function automatic longint cfg_edge_from(input longint edge_number);
    return (edge_number % 2 == 1) ? edge_number : edge_number + 1;
  endfunction

  task automatic write_at(input longint edge_number, input logic [11:0] addr, input logic [31:0] data);
    tick_to(edge_number - 1);
    cfg_awvalid = 1'b1;
    cfg_awaddr = addr;
    cfg_wvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_bready = 1'b1;
    tick();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    if (aw_hs_edge != edge_number || w_hs_edge != edge_number)
      fail($sformatf("write meant for edge %0d was taken at edges %0d and %0d", edge_number, aw_hs_edge, w_hs_edge));
    while (b_hs_edge < edge_number)
      tick();
  endtask

  task automatic read_at(input longint edge_number, input logic [11:0] addr, output logic [31:0] data);
    tick_to(edge_number - 1);
    cfg_arvalid = 1'b1;
    cfg_araddr = addr;
    cfg_rready = 1'b1;
    tick();
    cfg_arvalid = 1'b0;
    if (ar_hs_edge != edge_number)
      fail($sformatf("read meant for edge %0d was taken at edge %0d", edge_number, ar_hs_edge));
    while (r_hs_edge < edge_number)
      tick();
    data = r_hs_data;
    if (r_hs_resp !== RESP_OKAY)
      fail($sformatf("read of %h at edge %0d: response %b, expected OKAY", addr, edge_number, r_hs_resp));
  endtask

  // after a write at edge e to a sleeping engine with ENABLE 1 and no line word waiting, both readies show the
  // engine awake after edges e+1 to e+9
  task automatic check_write_hold(input longint edge_number, input string what);
    bit awake;
    while (core_edge <= edge_number + AWAKE_CYCLES + 3) begin
      awake = core_edge > edge_number && core_edge <= edge_number + AWAKE_CYCLES + 1;
      if (cu_ready !== awake || above_ready !== awake)
        fail($sformatf("%s at edge %0d, %0d edges later: cu_ready %b above_ready %b, expected %b", what, edge_number,
                       core_edge - edge_number, cu_ready, above_ready, awake));
      tick();
    end
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] old;
    logic [1:0] resp;
    logic [31:0] desc;
    longint start;
    longint seen;
    longint latency;
    longint target;
    int best;
    $display("// interface, AXI4-Lite: register map, access types, wstrb, SLVERR, orderings and requests that meet");
    load_set(set_name == "" ? "workload" : set_name);
    power_on();

    // reset values
    expect_reg(REG_CTRL, 32'd0, "CTRL reset value");
    expect_reg(REG_STATUS, 32'd0, "STATUS reset value");
    read_ok(REG_CAPABILITY, data);
    if (data[31:8] !== 24'h01_10 || data[7:0] < 8'd6 || data[7:0] > 8'd12)
      fail($sformatf("CAPABILITY reads %h", data));
    old = data;
    expect_reg(REG_CU_COUNT, 32'd0, "CU_COUNT reset value");
    expect_reg(REG_TURNAROUND_MAX, 32'd0, "TURNAROUND_MAX reset value");
    expect_reg(REG_CU_PERIOD, 32'd0, "CU_PERIOD reset value");
    expect_reg(REG_SCRATCH, 32'd0, "SCRATCH reset value");

    // wstrb on a RW register
    write_ok(REG_SCRATCH, 32'ha5a5_5a5a, 4'hF);
    expect_reg(REG_SCRATCH, 32'ha5a5_5a5a, "SCRATCH full write");
    write_ok(REG_SCRATCH, 32'hffff_ffff, 4'b0101);
    expect_reg(REG_SCRATCH, 32'ha5ff_5aff, "SCRATCH with wstrb 0101");
    write_ok(REG_SCRATCH, 32'h0000_0000, 4'b1010);
    expect_reg(REG_SCRATCH, 32'h00ff_00ff, "SCRATCH with wstrb 1010");
    write_ok(REG_SCRATCH, 32'h1234_5678, 4'b0000);
    expect_reg(REG_SCRATCH, 32'h00ff_00ff, "SCRATCH with wstrb 0000");
    for (int lane = 0; lane < 4; lane++) begin
      write_ok(REG_SCRATCH, 32'h0000_0000, 4'hF);
      write_ok(REG_SCRATCH, 32'hffff_ffff, 4'(1 << lane));
      expect_reg(REG_SCRATCH, 32'hff << (8 * lane), $sformatf("SCRATCH byte %0d alone", lane));
    end

    // CTRL fields and strobes, read-only registers
    write_ok(REG_CTRL, 32'h0000_0001, 4'b1110);
    expect_reg(REG_CTRL, 32'd0, "CTRL.ENABLE written with its byte strobe off");
    write_ok(REG_CTRL, 32'hffff_fffd, 4'hF);
    expect_reg(REG_CTRL, 32'd1, "CTRL written with ones (unlisted bits read 0)");
    write_ok(REG_CTRL, 32'h0000_0002, 4'hF);
    expect_reg(REG_CTRL, 32'd0, "CTRL after STATS_CLEAR alone");
    write_ok(REG_STATUS, 32'hffff_ffff, 4'hF);
    expect_reg(REG_STATUS, 32'd0, "STATUS after writing ones while idle");
    write_ok(REG_CAPABILITY, 32'd0, 4'hF);
    expect_reg(REG_CAPABILITY, old, "CAPABILITY after a write");
    write_ok(REG_CU_COUNT, 32'hffff_ffff, 4'hF);
    write_ok(REG_TURNAROUND_MAX, 32'hffff_ffff, 4'hF);
    write_ok(REG_CU_PERIOD, 32'hffff_ffff, 4'hF);
    expect_reg(REG_CU_COUNT, 32'd0, "CU_COUNT after a write");
    expect_reg(REG_TURNAROUND_MAX, 32'd0, "TURNAROUND_MAX after a write");
    expect_reg(REG_CU_PERIOD, 32'd0, "CU_PERIOD after a write");

    // outside the map
    write_ok(REG_SCRATCH, 32'h0bad_cafe, 4'hF);
    read_resp(12'h01C, RESP_SLVERR, "outside the map");
    read_resp(12'h020, RESP_SLVERR, "outside the map");
    read_resp(12'h418, RESP_SLVERR, "outside the map, SCRATCH alias");
    read_resp(12'hFFC, RESP_SLVERR, "outside the map");
    write_resp(12'h01C, 32'hffff_ffff, 4'hF, RESP_SLVERR, "outside the map");
    write_resp(12'h418, 32'hffff_ffff, 4'hF, RESP_SLVERR, "outside the map, SCRATCH alias");
    write_resp(12'h400, 32'hffff_ffff, 4'hF, RESP_SLVERR, "outside the map, CTRL alias");
    write_resp(12'h800, 32'hffff_ffff, 4'hF, RESP_SLVERR, "outside the map, CTRL alias");
    expect_reg(REG_SCRATCH, 32'h0bad_cafe, "SCRATCH after writes outside the map");
    expect_reg(REG_CTRL, 32'd0, "CTRL after writes outside the map");

    // orderings: address first, data first, both together, late response ready
    axi_write_ordered(REG_SCRATCH, 32'h1111_0001, 4'hF, 0, 3, 0, resp);
    expect_reg(REG_SCRATCH, 32'h1111_0001, "write with AW before W");
    axi_write_ordered(REG_SCRATCH, 32'h1111_0002, 4'hF, 4, 0, 0, resp);
    expect_reg(REG_SCRATCH, 32'h1111_0002, "write with W before AW");
    axi_write_ordered(REG_SCRATCH, 32'h1111_0003, 4'hF, 0, 0, 5, resp);
    expect_reg(REG_SCRATCH, 32'h1111_0003, "write with a late bready");
    axi_read_delayed(REG_SCRATCH, 5, data, resp);
    if (data !== 32'h1111_0003)
      fail("read with a late rready");

    // a second write offered during the first waits for the response
    start = core_edge;
    cfg_bready = 1'b0;
    cfg_awvalid = 1'b1;
    cfg_awaddr = REG_SCRATCH;
    cfg_wvalid = 1'b1;
    cfg_wdata = 32'h2222_0001;
    cfg_wstrb = 4'hF;
    while (w_hs_edge <= start)
      tick();
    cfg_wdata = 32'h2222_0002;
    ticks(8);
    cfg_bready = 1'b1;
    while (b_hs_edge <= start)
      tick();
    start = b_hs_edge;
    while (w_hs_edge <= start || aw_hs_edge <= start)
      tick();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    while (b_hs_edge <= start)
      tick();
    expect_reg(REG_SCRATCH, 32'h2222_0002, "two writes back to back");

    // a read and a write to one register at one edge: the read sees the old value
    tick_to(cfg_edge_from(core_edge + 4) - 1);
    start = core_edge + 1;
    cfg_awvalid = 1'b1;
    cfg_awaddr = REG_SCRATCH;
    cfg_wvalid = 1'b1;
    cfg_wdata = 32'h3333_0001;
    cfg_wstrb = 4'hF;
    cfg_bready = 1'b1;
    cfg_arvalid = 1'b1;
    cfg_araddr = REG_SCRATCH;
    cfg_rready = 1'b1;
    tick();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    if (aw_hs_edge != start || w_hs_edge != start || ar_hs_edge != start)
      fail("write and read meant for one edge were not taken together");
    while (r_hs_edge < start || b_hs_edge < start)
      tick();
    if (r_hs_data !== 32'h2222_0002)
      fail($sformatf("read at the edge of a write to the same register gave %h, expected the old %h", r_hs_data,
                     32'h2222_0002));
    expect_reg(REG_SCRATCH, 32'h3333_0001, "SCRATCH after the meeting write");

    // the same with the address sent first and the read meeting the data
    axi_write_ordered(REG_SCRATCH, 32'h4444_0001, 4'hF, 0, 0, 0, resp);
    start = core_edge;
    cfg_awvalid = 1'b1;
    cfg_awaddr = REG_SCRATCH;
    while (aw_hs_edge <= start)
      tick();
    cfg_awvalid = 1'b0;
    tick_to(cfg_edge_from(core_edge + 4) - 1);
    start = core_edge + 1;
    cfg_wvalid = 1'b1;
    cfg_wdata = 32'h4444_0002;
    cfg_arvalid = 1'b1;
    cfg_araddr = REG_SCRATCH;
    tick();
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    if (w_hs_edge != start || ar_hs_edge != start)
      fail("data and read meant for one edge were not taken together");
    while (r_hs_edge < start || b_hs_edge < start)
      tick();
    if (r_hs_data !== 32'h4444_0001)
      fail($sformatf("read at the edge of a write's data gave %h, expected the old %h", r_hs_data, 32'h4444_0001));
    expect_reg(REG_SCRATCH, 32'h4444_0002, "SCRATCH after the second meeting write");

    // error bits: a cut CU sets SYNC_ERR, a below-left descriptor sets DESC_ERR, W1C clears each alone
    set_enable(1'b1);
    desc = desc_of(0);
    wait_asleep(20, "before the first cu_first beat");
    cut_beat_at(core_edge + 3, desc);
    ticks(40);
    read_ok(REG_STATUS, data);
    if (data[9:8] !== 2'b00)
      fail($sformatf("STATUS %h with one partial CU held, expected no error bit", data));
    cut_beat_at(core_edge + 3, desc | 32'h0002_0000);
    ticks(40);
    read_ok(REG_STATUS, data);
    if (data[9:8] !== 2'b11)
      fail($sformatf("STATUS %h after a cut CU with below_left_avail set, expected DESC_ERR and SYNC_ERR", data));
    write_ok(REG_STATUS, 32'h0000_0100, 4'hF);
    read_ok(REG_STATUS, data);
    if (data[9:8] !== 2'b10)
      fail($sformatf("STATUS %h after W1C of DESC_ERR alone", data));
    write_ok(REG_STATUS, 32'h0000_0200, 4'hF);
    read_ok(REG_STATUS, data);
    if (data[9:8] !== 2'b00)
      fail($sformatf("STATUS %h after W1C of SYNC_ERR", data));

    // W1C against a set. The read train is four edges apart, so four phases find the set edge exactly.
    best = 1 << 30;
    for (int phase = 0; phase < 4; phase++) begin
      tick_to(cfg_edge_from(core_edge + 2));
      target = core_edge + 10 + phase;
      fork
        cut_beat_at(target, desc);
        read_train(REG_STATUS, 32'h0000_0200, 32'h0000_0200, seen);
      join
      if (seen > 0 && int'(seen - target) < best)
        best = int'(seen - target);
      write_ok(REG_STATUS, 32'h0000_0200, 4'hF);
    end
    latency = best - 1;
    $display("SYNC_ERR is set %0d edges after the cutting beat", latency);
    for (int offset = -2; offset <= 2; offset += 2) begin
      target = cfg_edge_from(core_edge + 20 + latency);
      fork
        cut_beat_at(target - latency - offset, desc);
        write_at(target, REG_STATUS, 32'h0000_0200);
      join
      ticks(20);
      read_ok(REG_STATUS, data);
      if (data[9] !== (offset <= 0))
        fail($sformatf("W1C at offset %0d edges from the set of SYNC_ERR: bit reads %b, expected %b", offset, data[9],
                       offset <= 0));
      write_ok(REG_STATUS, 32'h0000_0200, 4'hF);
    end

    // real CUs, the first of which cuts the last partial one
    cu_total = num_cu > 6 ? 6 : num_cu;
    if (cu_total < 6) begin
      fail("the axi run needs 6 CUs");
      finish_run();
    end
    ec_hold_last = 1'b1;
    ec_release_edge = -1;

    // the last CU's descriptor has below_left_avail, which sets DESC_ERR and is otherwise treated as 0
    cu_mem[(cu_total - 1) * CU_BEATS][64 + 17] = 1'b1;
    cu_next = 0;
    cu_limit = cu_total * CU_BEATS;
    ab_limit = line_beats_for(cu_total);
    cu_manual = 1'b0;
    while (cu_next == 0)
      tick();
    ticks(40);

    // W1C at an awake engine is acted on at e+1, so a read at e+2 sees the bit clear
    read_ok(REG_STATUS, data);
    if (data[9:8] !== 2'b10)
      fail($sformatf("STATUS %h after the first CU cut the partial one, expected SYNC_ERR alone", data));
    target = cfg_edge_from(core_edge + 4);
    fork
      write_at(target, REG_STATUS, 32'h0000_0300);
      read_at(target + 2, REG_STATUS, data);
    join
    expect_wake_case(target, 1'b0, "W1C at an awake engine");
    if (data[9:8] !== 2'b00)
      fail($sformatf("W1C at edge %0d at an awake engine: STATUS read at edge %0d gives %h, expected the error bits clear",
                     target, target + 2, data));

    // STATS_CLEAR against a CU_COUNT update, found the same way
    best = 1 << 30;
    for (int cu = 0; cu < 4; cu++) begin
      start = core_edge + timeout_for(2);
      while (!(ec_idx == cu * EC_BEATS + EC_BEATS - 1 && ec_valid) && core_edge < start)
        tick();
      tick_to(cfg_edge_from(core_edge + 2));
      target = core_edge + 10 + cu;
      ec_release_edge = target;
      read_train(REG_CU_COUNT, 32'hffff_ffff, 32'(cu + 1), seen);
      if (last_ec_hs_edge != target)
        fail($sformatf("last entropy-coder beat of CU %0d meant for edge %0d came at %0d", cu, target, last_ec_hs_edge));
      if (seen > 0 && int'(seen - target) < best)
        best = int'(seen - target);
    end
    latency = best - 1;
    $display("CU_COUNT counts %0d edges after the last entropy-coder beat", latency);
    for (int cu = 4; cu < 6; cu++) begin
      start = core_edge + timeout_for(2);
      while (!(ec_idx == cu * EC_BEATS + EC_BEATS - 1 && ec_valid) && core_edge < start)
        tick();
      target = cfg_edge_from(core_edge + 20 + latency);
      ec_release_edge = target - latency + (cu == 4 ? 0 : 2);
      fork
        write_at(target, REG_CTRL, 32'h0000_0003);
        read_at(target + 2, REG_CU_COUNT, data);
      join
      expect_wake_case(target, 1'b0, "STATS_CLEAR at an awake engine");
      if (data !== 32'd0)
        fail($sformatf("STATS_CLEAR at edge %0d at an awake engine: CU_COUNT read at edge %0d gives %0d, expected 0",
                       target, target + 2, data));
      ticks(10);
      read_ok(REG_CU_COUNT, data);
      if (data !== (cu == 4 ? 32'd0 : 32'd1))
        fail($sformatf("STATS_CLEAR %0d edges before a CU_COUNT update: CU_COUNT reads %0d, expected %0d",
                       cu == 4 ? 0 : 2, data, cu == 4 ? 0 : 1));
      expect_reg(REG_CTRL, 32'd1, "CTRL after a write of ENABLE with STATS_CLEAR");
    end
    ec_hold_last = 1'b0;
    wait_outputs(cu_total, timeout_for(2), "axi run");
    read_ok(REG_CU_PERIOD, data);
    if (data == 0)
      fail("CU_PERIOD is 0 after six CUs");
    check_quiet(300, "axi run");

    // W1C at a sleeping engine is acted on at e+2, so a read at e+2 still sees the bit
    wait_asleep(20, "before the W1C at a sleeping engine");
    expect_reg(REG_STATUS, 32'h0000_0100, "STATUS after a CU with below_left_avail");
    target = cfg_edge_from(core_edge + 4);
    fork
      write_at(target, REG_STATUS, 32'h0000_0100);
      read_at(target + 2, REG_STATUS, data);
    join
    expect_wake_case(target, 1'b1, "W1C at a sleeping engine");
    if (data !== 32'h0000_0100)
      fail($sformatf("W1C at edge %0d at a sleeping engine: STATUS read at edge %0d gives %h, expected 00000100",
                     target, target + 2, data));
    check_write_hold(target, "W1C at a sleeping engine");
    expect_reg(REG_STATUS, 32'd0, "STATUS after the W1C at a sleeping engine");

    // STATS_CLEAR at a sleeping engine, the same way
    wait_asleep(20, "before STATS_CLEAR at a sleeping engine");
    read_ok(REG_CU_COUNT, old);
    if (old == 32'd0)
      fail("CU_COUNT is 0 before STATS_CLEAR at a sleeping engine, so the clear cannot be seen");
    target = cfg_edge_from(core_edge + 4);
    fork
      write_at(target, REG_CTRL, 32'h0000_0003);
      read_at(target + 2, REG_CU_COUNT, data);
    join
    expect_wake_case(target, 1'b1, "STATS_CLEAR at a sleeping engine");
    if (data !== old)
      fail($sformatf("STATS_CLEAR at edge %0d at a sleeping engine: CU_COUNT read at edge %0d gives %0d, expected %0d",
                     target, target + 2, data, old));
    check_write_hold(target, "STATS_CLEAR at a sleeping engine");
    expect_reg(REG_CU_COUNT, 32'd0, "CU_COUNT after STATS_CLEAR at a sleeping engine");
    expect_reg(REG_STATUS, 32'd0, "STATUS at the end of the axi run");
  endtask

  // sequencer
  // gate-level runs randomise every variable that is not set here
  initial begin
    errors = 0;
    figure_cycles_per_cu = 0;
    figure_lanes = 0;
    figure_turnaround_max = 0;
    num_cu = 0;
    num_above = 0;
    cu_next = 0;
    cu_gap_pct = 0;
    cu_auto_busy = 1'b0;
    man_cu_valid = 1'b0;
    man_cu_first = 1'b0;
    man_cu_data = '0;
    man_cu_desc = '0;
    ab_next = 0;
    ab_gap_pct = 0;
    ab_auto_busy = 1'b0;
    man_ab_valid = 1'b0;
    man_ab_word = '0;
    rec_stall_pct = 0;
    rec_stall_left = 0;
    rec_hold_low = 1'b0;
    ec_stall_pct = 0;
    ec_stall_left = 0;
    ec_hold_low = 1'b0;
    ec_hold_last = 1'b0;
    cu_rng = 32'h1234_5678;
    ab_rng = 32'h9abc_def0;
    rec_rng = 32'h0f1e_2d3c;
    ec_rng = 32'h4b5a_6978;
    core_seen_reset = 1'b0;
    core_rst_q1 = 1'b0;
    core_rst_q2 = 1'b0;
    enable_state = 1'b0;
    cu_hs = 1'b0;
    ab_hs = 1'b0;
    cu_beats_hs = 0;
    cu_starts = 0;
    last_cu_start_edge = -1;
    ab_beats_hs = 0;
    core_reset_m = -1;
    cu_total = 0;
    rec_idx = 0;
    ec_idx = 0;
    rec_wait = 1'b0;
    rec_held = '0;
    ec_wait = 1'b0;
    ec_held = '0;
    ab_blocked_run = 0;
    ab_blocked_max = 0;
    cu_blocked_run = 0;
    cu_blocked_max = 0;
    sleep_work_edge = NEVER;
    sleep_maybe_edge = NEVER;
    for (int i = 0; i < COMMAND_SLOTS; i++) begin
      command_edge[i] = NEVER;
      command_act_first[i] = NEVER;
      command_act_last[i] = NEVER;
      command_sure[i] = 1'b0;
      command_enable[i] = 1'b0;
      command_enable_value[i] = 1'b0;
    end
    command_next = 0;
    writes_awake = 0;
    writes_asleep = 0;
    writes_in_reset = 0;
    writes_unknown = 0;
    ctrl_enable = 1'b0;
    engine_enable = 1'b0;
    enable_uncertain = 1'b0;
    wake_state = UNKNOWN;
    line_unwritten = 1'b0;
    cu_synced = 1'b0;
    cu_partial = 0;
    cu_received = 0;
    partial_before = 0;
    held_before = 0;
    sleep_state = UNKNOWN;
    cu_rule = UNKNOWN;
    above_rule = UNKNOWN;
    cu_wake_edge = NEVER;
    ab_wake_edge = NEVER;
    cu_wakes = 0;
    ab_wakes = 0;
    edges_asleep = 0;
    edges_awake_checked = 0;
    edges_unknown = 0;
    cfg_write_addr = '0;
    cfg_write_data = '0;
    cfg_write_strb = '0;
    for (int i = 0; i < MAX_CU; i++) begin
      rec_cu_edge[i] = -1;
      ec_cu_edge[i] = -1;
      rec_cu_ns[i] = 0.0;
      ec_cu_ns[i] = 0.0;
    end
    cfg_seen_reset = 1'b0;
    cfg_rst_q1 = 1'b0;
    model_aw_done = 1'b0;
    model_w_done = 1'b0;
    model_b_pend = 1'b0;
    model_r_pend = 1'b0;
    b_wait = 1'b0;
    r_wait = 1'b0;
    b_held = '0;
    r_held = '0;
    b_hs_resp = '0;
    r_hs_data = '0;
    r_hs_resp = '0;
    cfg_reset_k = -1;
    cfg_reset_m = -1;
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
    cu_limit = 0;
    ab_limit = 0;
    cu_manual = 1'b0;
    ab_manual = 1'b0;
    rec_ready_pct = 100;
    ec_ready_pct = 100;
    rec_stop_at = 1 << 30;
    ec_stop_at = 1 << 30;
    cu_start_limit_edge = 64'h7fff_ffff_ffff_ffff;
    aw_hs_edge = -1;
    w_hs_edge = -1;
    b_hs_edge = -1;
    ar_hs_edge = -1;
    r_hs_edge = -1;
    last_cu_hs_edge = -1;
    last_ab_hs_edge = -1;
    last_ec_hs_edge = -1;
    ec_release_edge = -1;
    @(negedge clk_core);
    cu_rng = 32'h1234_5678 ^ seed;
    ab_rng = 32'h9abc_def0 ^ (seed * 7);
    rec_rng = 32'h0f1e_2d3c ^ (seed * 13);
    ec_rng = 32'h4b5a_6978 ^ (seed * 31);
    case (test)
      "workload": run_workload();
      "stalls": run_stalls();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "edges": begin
        $display("// review 4, 5, 6: row end at column 239, narrow frame, first row and column, E[0] of first-row CUs against the model");
        run_stream("edges", 0, "edges");
      end
      "qp": begin
        $display("// review 13: QP 0 and 63 with the largest lambda against the model");
        run_stream("qp", 0, "qp");
      end
      "single", "single4": begin
        $display("// review 1, 6: one CU alone and four back to back against the model");
        run_stream(test, 0, test);
      end
      "axi": run_axi();
      "idle": run_idle();
      "line": run_line();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
