module imd_satd_search #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,

  // lane results of one slot
  input  logic                result_valid,
  input  logic [3:0]          result_slot,
  input  logic [5:0]          result_mode,
  input  logic [16*LANES-1:0] result_satd,

  output logic                search_done,
  output logic [107:0]        search_modes
);

  import imd_srch_pkg::*;

  localparam int SLOTS = slots(LANES);

  // Lanes hold a block SATD for four cycles, so every unit adds one or two lanes a cycle.
  function automatic int feeders(input int unit, input int slot);
    int count = 0;
    for (int l = 0; l < LANES; l++)
      if (slot < job_count(LANES, l) && job_unit(LANES, l, 4'(slot)) == 4'(unit))
        count++;
    return count;
  endfunction

  function automatic int ways(input int unit);
    int most = 0;
    for (int s = 0; s < SLOTS; s++)
      if (feeders(unit, s) > most)
        most = feeders(unit, s);
    return (most + 3) / 4;
  endfunction

  // lane that feeds a unit in each phase and way of a slot, bit 4 set where none does
  localparam int FEED_BITS = 9 * SLOTS * 4 * 2 * 5;

  function automatic int feed_at(input int unit, input int slot, input int phase, input int way);
    return (((unit * SLOTS + slot) * 4 + phase) * 2 + way) * 5;
  endfunction

  function automatic logic [FEED_BITS-1:0] feed_table();
    logic [FEED_BITS-1:0] table_out = '1;
    for (int p = 0; p < 9; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        int count = 0;
        for (int l = 0; l < LANES; l++) begin
          if (s < job_count(LANES, l) && job_unit(LANES, l, 4'(s)) == 4'(p)) begin
            table_out[feed_at(p, s, count / ways(p), count % ways(p)) +: 5] = 5'(l);
            count++;
          end
        end
      end
    end
    return table_out;
  endfunction

  localparam logic [FEED_BITS-1:0] FEED = feed_table();

  logic [1:0] phase;
  logic [3:0] held_slot;
  logic [5:0] held_mode;
  logic adding;
  logic [3:0] current_slot;
  logic [1:0] current_phase;
  logic [5:0] current_mode;

  always_ff @(posedge clk) begin
    if (rst)
      phase <= '0;
    else if (result_valid)
      phase <= 2'd1;
    else if (phase != 2'd0)
      phase <= phase + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      held_slot <= result_slot;
      held_mode <= result_mode;
    end
  end

  assign adding = result_valid || (phase != 2'd0);
  assign current_slot = result_valid ? result_slot : held_slot;
  assign current_phase = result_valid ? 2'd0 : phase;
  assign current_mode = result_valid ? result_mode : held_mode;

  // unit costs of the mode, with the lanes' sums of a cycle registered before they add up
  logic add_held;
  logic add_final;
  logic [5:0] add_mode;
  logic [19:0] cost [9];
  logic cost_final;
  logic [5:0] cost_mode;

  for (genvar p = 0; p < 9; p++) begin : g_unit
    localparam int WAYS = ways(p);
    logic [15:0] way_value [WAYS];
    logic [19:0] addend;

    always_comb begin
      addend = '0;
      for (int w = 0; w < WAYS; w++) begin
        way_value[w] = '0;
        for (int s = 0; s < SLOTS; s++) begin
          for (int k = 0; k < 4; k++) begin
            if (!FEED[feed_at(p, s, k, w) + 4])
              way_value[w] = way_value[w] | ({16{current_slot == 4'(s) && current_phase == 2'(k)}}
                                             & result_satd[16*FEED[feed_at(p, s, k, w) +: 4] +: 16]);
          end
        end
        addend = addend + 20'(way_value[w]);
      end
    end

    logic [19:0] addend_held;
    logic add_clear;

    // the clear selects after the sum, so its fanout does not wait in front of the adder
    always_ff @(posedge clk) begin
      addend_held <= addend;
      add_clear <= (current_slot == 4'd0 && current_phase == 2'd0);
      if (add_held)
        cost[p] <= add_clear ? addend_held : cost[p] + addend_held;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      add_held <= 1'b0;
      add_final <= 1'b0;
      cost_final <= 1'b0;
    end else begin
      add_held <= adding;
      add_final <= adding && current_slot == 4'(SLOTS - 1) && current_phase == 2'd3;
      cost_final <= add_final;
    end
  end

  always_ff @(posedge clk) begin
    if (adding)
      add_mode <= current_mode;
    if (add_held)
      cost_mode <= add_mode;
  end

  // a < b, or a <= b where equal wins; one subtraction with the carry in
  function automatic logic less(input logic [19:0] a, input logic [19:0] b, input logic equal_wins);
    logic [20:0] difference;
    difference = {1'b0, b} + {1'b0, ~a} + 21'(equal_wins);
    less = difference[20];
  endfunction

  // Two lowest costs. Modes arrive as 3 to 32 and then 0 to 2, so a cost equal to a kept one
  // replaces it only when it comes from one of the last three modes and the kept mode does not.
  logic [19:0] best_cost [9];
  logic [19:0] second_cost [9];
  logic [5:0] best_mode [9];
  logic [5:0] second_mode [9];
  logic second_valid [9];
  logic first_mode;
  logic late_mode;

  assign first_mode = (cost_mode == 6'd3);
  assign late_mode = (cost_mode < 6'd3);

  always_ff @(posedge clk) begin
    if (cost_final) begin
      for (int p = 0; p < 9; p++) begin
        if (first_mode || less(cost[p], best_cost[p], late_mode && best_mode[p] >= 6'd3)) begin
          best_cost[p] <= cost[p];
          best_mode[p] <= cost_mode;
          second_cost[p] <= best_cost[p];
          second_mode[p] <= best_mode[p];
          second_valid[p] <= !first_mode;
        end else if (!second_valid[p] || less(cost[p], second_cost[p], late_mode && second_mode[p] >= 6'd3)) begin
          second_cost[p] <= cost[p];
          second_mode[p] <= cost_mode;
          second_valid[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      search_done <= 1'b0;
    else
      search_done <= cost_final && (cost_mode == 6'd2);
  end

  for (genvar p = 0; p < 9; p++) begin : g_modes
    assign search_modes[12*p +: 6] = best_mode[p];
    assign search_modes[12*p+6 +: 6] = second_mode[p];
  end

endmodule
