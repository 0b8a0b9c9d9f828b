// Scan shift test of a netlist

`timescale 1ns/1ps

module glb_scan_tb;

  `include "scan_expect.svh"

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD = 5.0;
  localparam int FABRIC_CHAIN_COUNT = $countones(FABRIC_CHAINS);
  localparam int CORE_CHAIN_COUNT = CHAINS - FABRIC_CHAIN_COUNT;

  // Chains of one domain differ in length by one at most, and together hold all its flops.
  localparam int CORE_SHORTEST = CORE_FLOPS / CORE_CHAIN_COUNT;
  localparam int CORE_LONGEST = CORE_SHORTEST + (CORE_FLOPS % CORE_CHAIN_COUNT != 0);
  localparam int FABRIC_SHORTEST = FABRIC_FLOPS / FABRIC_CHAIN_COUNT;
  localparam int FABRIC_LONGEST = FABRIC_SHORTEST + (FABRIC_FLOPS % FABRIC_CHAIN_COUNT != 0);

  // A phase shifts the longest chain through, plus a margin in which a longer chain
  // still shows, and a match must cover at least MATCH_BITS bits.
  localparam int MARGIN = 96;
  localparam int MATCH_BITS = 32;
  localparam int CYCLES = (CORE_LONGEST > FABRIC_LONGEST ? CORE_LONGEST : FABRIC_LONGEST) + MARGIN;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         idx_ready;
  logic         res_valid;
  logic [5:0]   res_tag;
  logic [7:0]   res_mask;
  logic [255:0] res_data;
  logic         res_error;
  logic         m_axi_arvalid;
  logic [5:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rready;

  glb dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .idx_valid     (1'b0),
    .idx_ready     (idx_ready),
    .idx_type      (1'b0),
    .idx_tag       (6'd0),
    .idx_index     (256'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b0),
    .res_tag       (res_tag),
    .res_mask      (res_mask),
    .res_data      (res_data),
    .res_error     (res_error),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (6'd0),
    .m_axi_rdata   (256'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0)
  );

  bit   [31:0]       pattern [CHAINS];
  bit   [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  int                errors = 0;

  function automatic string domain_name(int chain);
    return FABRIC_CHAINS[chain] ? "fabric_clk" : "core_clk";
  endfunction

  // Find the delay and polarity at which the scan output repeats what went in.
  function automatic bit measure(int chain, output int length, output bit inverting);
    logic [CYCLES-1:0] difference;
    bit   [CYCLES-1:0] window;
    for (int delay = 1; delay <= CYCLES - MATCH_BITS; delay++) begin
      window = {CYCLES{1'b1}} >> (delay - 1);
      for (int polarity = 0; polarity < 2; polarity++) begin
        difference = ((seen[chain] >> (delay - 1)) ^ sent[chain] ^ {CYCLES{polarity[0]}}) & window;
        if (difference === '0) begin
          length = delay;
          inverting = polarity[0];
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Shift one pseudo-random sequence into each chain, with the chosen clocks pulsing.
  task automatic shift(input string name, input bit core_on, input bit fabric_on);
    int length;
    bit inverting;
    int core_total = 0;
    int fabric_total = 0;
    bit moving;
    $display("scan: %s, %0d cycles of %0.1f ns", name, CYCLES, 2 * HALF_PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
        pattern[chain] = (pattern[chain] >> 1) ^ (pattern[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      #(HALF_PERIOD);
      core_clk = core_on;
      fabric_clk = fabric_on;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      fabric_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    // check each chain: a moving one at its length, a stopped one holding its output
    for (int chain = 0; chain < CHAINS; chain++) begin
      moving = FABRIC_CHAINS[chain] ? fabric_on : core_on;
      if (!moving) begin
        if ($isunknown(seen[chain]) || (seen[chain] != {CYCLES{seen[chain][0]}})) begin
          $error("scan: %s: chain %0d on %s moved or is unknown while its clock stood still",
                 name, chain, domain_name(chain));
          errors++;
        end
        continue;
      end
      if (!measure(chain, length, inverting)) begin
        $error("scan: %s: chain %0d on %s never repeats its input within %0d flops",
               name, chain, domain_name(chain), CYCLES - MATCH_BITS);
        errors++;
        continue;
      end
      $display("scan: %s: chain %2d on %s, %0d flops, %s", name, chain, domain_name(chain), length,
               inverting ? "inverting" : "not inverting");
      if (FABRIC_CHAINS[chain]) begin
        fabric_total += length;
      end else begin
        core_total += length;
      end
      if (FABRIC_CHAINS[chain] ? (length < FABRIC_SHORTEST || length > FABRIC_LONGEST)
                               : (length < CORE_SHORTEST || length > CORE_LONGEST)) begin
        $error("scan: %s: chain %0d has %0d flops, outside %0d to %0d", name, chain, length,
               FABRIC_CHAINS[chain] ? FABRIC_SHORTEST : CORE_SHORTEST,
               FABRIC_CHAINS[chain] ? FABRIC_LONGEST : CORE_LONGEST);
        errors++;
      end
      if (length != TRACED_LENGTH[chain] || inverting != TRACED_INVERTING[chain]) begin
        $error("scan: %s: chain %0d shifts %0d flops, %s, but the netlist traces %0d, %s", name, chain,
               length, inverting ? "inverting" : "not inverting", TRACED_LENGTH[chain],
               TRACED_INVERTING[chain] ? "inverting" : "not inverting");
        errors++;
      end
    end

    // every scan flop of a moving domain must lie on one of its chains
    if (core_on && core_total != CORE_FLOPS) begin
      $error("scan: %s: core_clk chains shift %0d flops of %0d", name, core_total, CORE_FLOPS);
      errors++;
    end
    if (fabric_on && fabric_total != FABRIC_FLOPS) begin
      $error("scan: %s: fabric_clk chains shift %0d flops of %0d", name, fabric_total, FABRIC_FLOPS);
      errors++;
    end
  endtask

  initial begin
    $display("scan: %0d chains, %0d on core_clk with %0d flops, %0d on fabric_clk with %0d flops",
             CHAINS, CORE_CHAIN_COUNT, CORE_FLOPS, FABRIC_CHAIN_COUNT, FABRIC_FLOPS);

    // seed a different sequence for each chain, so that crossed chains show
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1357_9bdf ^ (32'h9e37_79b9 * (chain + 1));
    end

    // Shift with both clocks, then with each alone: a chain that mixes the clocks stops
    // when one of them stands still.
    shift("both clocks", 1'b1, 1'b1);
    shift("core_clk alone", 1'b1, 1'b0);
    shift("fabric_clk alone", 1'b0, 1'b1);

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d to %0d flops on core_clk, %0d to %0d on fabric_clk",
               CHAINS, CORE_SHORTEST, CORE_LONGEST, FABRIC_SHORTEST, FABRIC_LONGEST);
      $finish;
    end
    $fatal(1, "SCAN FAIL: %0d errors", errors);
  end

endmodule
