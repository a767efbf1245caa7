`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 256;

  logic        clk_core = 0;
  logic        rst_core_n = 1;
  logic        cu_valid = 0;
  logic        cu_ready;
  logic        cu_first = 0;
  logic [63:0] cu_data = '0;
  logic [31:0] cu_desc = '0;
  logic        above_valid = 0;
  logic        above_ready;
  logic [7:0]  above_col = '0;
  logic        above_half = 0;
  logic [63:0] above_data = '0;
  logic        rec_valid;
  logic        rec_ready = 0;
  logic        rec_last;
  logic [63:0] rec_data;
  logic        ec_valid;
  logic        ec_ready = 0;
  logic [63:0] ec_data;
  logic [15:0] ec_side;
  logic        clk_cfg = 0;
  logic        rst_cfg_n = 1;
  logic        cfg_awvalid = 0;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr = '0;
  logic        cfg_wvalid = 0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_bvalid;
  logic        cfg_bready = 0;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 0;
  logic        cfg_arready;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_rvalid;
  logic        cfg_rready = 0;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        scan_en = 1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  grison_imd dut (.*);

  `include "scan_chains.svh"

  int unsigned sent [CHAINS];
  int unsigned expected [CHAINS];
  int          mismatches [CHAINS];
  int          first_bad [CHAINS];
  int          compared [CHAINS];
  int          opened [GATES];

  function automatic int unsigned xorshift(int unsigned x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  initial begin
    int longest;
    int cycles;
    int failed;
    int leaf_chains;
    bit leaf_seen [CHAINS];

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (chain_len(k) > longest) longest = chain_len(k);
      sent[k] = 32'h9e37_79b9 ^ (k * 32'h0101_0457 + 1);
      expected[k] = sent[k];
      mismatches[k] = 0;
      first_bad[k] = -1;
      compared[k] = 0;
    end
    for (int g = 0; g < GATES; g++) opened[g] = 0;
    cycles = longest + MARGIN;

    // cycle t: inputs set, outputs and enables sampled, then the rising edge of both clocks
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        sent[k] = xorshift(sent[k]);
        scan_in[k] = sent[k][7];
      end
      #4;
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= chain_len(k)) begin
          expected[k] = xorshift(expected[k]);
          compared[k]++;
          if (scan_out[k] !== (expected[k][7] ^ chain_inv(k))) begin
            if (mismatches[k] == 0) first_bad[k] = t;
            mismatches[k]++;
          end
        end
      end
      for (int g = 0; g < GATES; g++) begin
        if (gate_ena[g] !== 1'b0) opened[g]++;
      end
      if (t % 500 == 0) $display("shift cycle %0d", t);
      #1;
      clk_core = 1;
      clk_cfg = 1;
      #5;
      clk_core = 0;
      clk_cfg = 0;
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] != 0 || compared[k] == 0) begin
        $display("chain %0d length %0d: FAIL, %0d of %0d bits wrong, first at cycle %0d",
                 k, chain_len(k), mismatches[k], compared[k], first_bad[k]);
        failed++;
      end else begin
        $display("chain %0d length %0d inverting %0d: %0d bits shifted through", k, chain_len(k),
                 chain_inv(k), compared[k]);
      end
    end

    // a leaf gate whose enable stayed 0 over the whole shift, on a chain that shifted
    leaf_chains = 0;
    for (int k = 0; k < CHAINS; k++) leaf_seen[k] = 0;
    for (int g = 0; g < GATES; g++) begin
      if (opened[g] != 0) continue;
      for (int k = 0; k < CHAINS; k++) begin
        if (gate_chains[g][k] && mismatches[k] == 0 && compared[k] != 0 && !leaf_seen[k]) begin
          leaf_seen[k] = 1;
          leaf_chains++;
          $display("chain %0d holds %s behind leaf gate %s, enable 0 in every shift cycle",
                   k, gate_flop[g][k], gate_name[g]);
        end
      end
    end

    if (failed != 0) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (mismatches[k] != 0 || compared[k] == 0) $display("SCAN FAIL chain %0d", k);
      end
    end else if (leaf_chains == 0) begin
      $display("SCAN FAIL no chain runs through a leaf-gated register whose enable stayed 0");
    end else begin
      $display("SCAN PASS %0d chains, %0d flops, %0d cycles", CHAINS, CHAIN_FLOPS, cycles);
    end
    $finish;
  end

endmodule
