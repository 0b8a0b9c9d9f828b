// Next-line probe smoke run

module glb_prefetch_smoke_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real FABRIC_PERIOD_NS = 1.333;
  localparam int MEMORY_LATENCY = 12;
  localparam int HIT_LATENCY_BOUND = 10;

  // Check the probe read at the port within this many core cycles of the demand read, with
  // an idle block. The reads leave the core 4 cycles apart and the crossing adds up to one
  // fabric cycle.
  localparam int PROBE_READ_BOUND = 6;

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  wire [15:0] scan_out;
  logic idx_valid = 1'b0;
  wire idx_ready;
  logic idx_type = 1'b0;
  logic [5:0] idx_tag = '0;
  logic [255:0] idx_index = '0;
  wire res_valid;
  wire [5:0] res_tag;
  wire [7:0] res_mask;
  wire [255:0] res_data;
  wire res_error;
  wire m_axi_arvalid;
  wire [5:0] m_axi_arid;
  wire [39:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  logic m_axi_rvalid = 1'b0;
  wire m_axi_rready;
  logic [5:0] m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;

  glb dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .idx_valid     (idx_valid),
    .idx_ready     (idx_ready),
    .idx_type      (idx_type),
    .idx_tag       (idx_tag),
    .idx_index     (idx_index),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_tag       (res_tag),
    .res_mask      (res_mask),
    .res_data      (res_data),
    .res_error     (res_error),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (2'b00),
    .m_axi_rlast   (1'b1)
  );

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("[%10.3f ns] SMOKE ERROR: %s", $realtime, message);
  endtask

  // element of word w of line l, as the memory below returns it
  function automatic logic [31:0] element(input logic [34:0] line, input int word);
    return {line[28:0], 3'(word)};
  endfunction

  // core cycles from an earlier time to now
  function automatic int cycles_since(input real start);
    return int'(($realtime - start) / CORE_PERIOD_NS);
  endfunction

  // memory: every read is answered after MEMORY_LATENCY fabric cycles, in order
  logic [34:0] read_line [$];
  logic [5:0] read_id [$];
  longint read_due [$];
  longint fabric_cycle = 0;
  real read_time [logic [34:0]];
  int read_count [logic [34:0]];
  int reads = 0;

  always @(posedge fabric_clk) begin
    fabric_cycle++;
    if (m_axi_rvalid & m_axi_rready) begin
      m_axi_rvalid <= 1'b0;
    end
    if (m_axi_arvalid) begin
      read_line.push_back(m_axi_araddr[39:5]);
      read_id.push_back(m_axi_arid);
      read_due.push_back(fabric_cycle + MEMORY_LATENCY);
      read_time[m_axi_araddr[39:5]] = $realtime;
      read_count[m_axi_araddr[39:5]] = read_count.exists(m_axi_araddr[39:5]) ? read_count[m_axi_araddr[39:5]] + 1 : 1;
      reads++;
      $display("[%10.3f ns] read of line %h with ID %0d", $realtime, m_axi_araddr[39:5], m_axi_arid);
    end
    if ((~m_axi_rvalid | m_axi_rready) & read_line.size() > 0 && read_due[0] <= fabric_cycle) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rid <= read_id.pop_front();
      for (int word = 0; word < 8; word++) begin
        m_axi_rdata[32 * word +: 32] <= element(read_line[0], word);
      end
      void'(read_line.pop_front());
      void'(read_due.pop_front());
    end
  end

  // results: every beat is checked against the lines that its group asked for
  logic [34:0] group_lines [64][8];
  logic [2:0] group_words [64][8];
  logic [7:0] group_waiting [64];
  real group_accepted [64];
  int beats = 0;
  int max_hit_latency = 0;

  always @(posedge core_clk) begin
    if (res_valid) begin
      beats++;
      if ((res_mask & ~group_waiting[res_tag]) != '0) begin
        fail($sformatf("beat of group %0d with lanes %b that do not wait", res_tag, res_mask));
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (res_mask[lane] && res_data[32 * lane +: 32] != element(group_lines[res_tag][lane], group_words[res_tag][lane])) begin
          fail($sformatf("group %0d lane %0d returned %h", res_tag, lane, res_data[32 * lane +: 32]));
        end
      end
      group_waiting[res_tag] &= ~res_mask;
      if (group_waiting[res_tag] == '0 && cycles_since(group_accepted[res_tag]) > max_hit_latency) begin
        max_hit_latency = cycles_since(group_accepted[res_tag]);
      end
    end
  end

  // entry releases by the walk and at the install
  int walk_releases = 0;
  int install_releases = 0;
  int probe_claims = 0;

  always @(posedge core_clk) begin
    walk_releases += $countones(dut.u_walk.release_valid);
    install_releases += int'(dut.u_bank0.install_release) + int'(dut.u_bank1.install_release)
                      + int'(dut.u_bank2.install_release) + int'(dut.u_bank3.install_release);
    probe_claims += $countones(dut.u_prefetch.probe_claim);
  end

  // Send one packet and wait for its accepting edge.
  task automatic send(input logic packet_type, input logic [5:0] tag, input logic [255:0] index);
    @(negedge core_clk);
    idx_valid = 1'b1;
    idx_type = packet_type;
    idx_tag = tag;
    idx_index = index;
    do begin
      @(posedge core_clk);
    end while (!idx_ready);
    if (!packet_type) begin
      group_accepted[tag] = $realtime;
    end
    @(negedge core_clk);
    idx_valid = 1'b0;
  endtask

  task automatic configure(input logic [1:0] command, input logic [39:0] operand);
    send(1'b1, '0, {184'h0, operand[39:32], operand[31:0], 30'h0, command});
  endtask

  // Send a group whose lane n reads word n of lines[n].
  task automatic lookup(input logic [5:0] tag, input logic [34:0] lines [8]);
    logic [255:0] index;
    for (int lane = 0; lane < 8; lane++) begin
      index[32 * lane +: 32] = {lines[lane][28:0], 3'(lane)};
      group_lines[tag][lane] = lines[lane];
      group_words[tag][lane] = 3'(lane);
    end
    group_waiting[tag] = 8'hff;
    send(1'b0, tag, index);
  endtask

  // Wait until every group is complete and the lookup path is empty.
  task automatic drain(input string step);
    int cycles;
    cycles = 0;
    while (cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
      if (dut.u_alloc.path_idle && dut.u_prefetch.probe_idle && read_line.size() == 0 && !m_axi_rvalid) begin
        bit waiting;
        waiting = 1'b0;
        for (int tag = 0; tag < 64; tag++) begin
          waiting |= (group_waiting[tag] != '0);
        end
        if (!waiting) begin
          repeat (20) @(posedge core_clk);
          $display("[%10.3f ns] %s: drained after %0d cycles", $realtime, step, cycles);
          return;
        end
      end
    end
    fail($sformatf("%s: not drained within 2000 cycles", step));
  endtask

  task automatic expect_reads(input string step, input logic [34:0] line, input int count);
    int seen;
    seen = read_count.exists(line) ? read_count[line] : 0;
    if (seen != count) begin
      fail($sformatf("%s: %0d reads of line %h, expected %0d", step, seen, line, count));
    end
  endtask

  logic [34:0] lines [8];
  int reads_before;
  int walks_before;
  int installs_before;

  initial begin : watchdog
    #200us;
    fail("watchdog: the run did not end within 200 us");
    $display("SMOKE FAIL: watchdog");
    $finish;
  end

  initial begin
    for (int tag = 0; tag < 64; tag++) begin
      group_waiting[tag] = '0;
    end

    // resets, then wait for the tag clear
    repeat (10) @(posedge fabric_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait (idx_ready);
    $display("[%10.3f ns] resets released, index port open", $realtime);

    // enable off: a miss reads its own line alone
    for (int lane = 0; lane < 8; lane++) lines[lane] = 35'h300;
    lookup(6'd1, lines);
    drain("enable clear");
    expect_reads("enable clear", 35'h300, 1);
    expect_reads("enable clear", 35'h301, 0);

    // enable on, idle block: the miss on line 100 is followed by a probe read of line 101,
    // whose entry is freed at its install with no walk and no beat
    configure(2'd2, 40'h1);
    walks_before = walk_releases;
    installs_before = install_releases;
    for (int lane = 0; lane < 8; lane++) lines[lane] = 35'h100;
    lookup(6'd2, lines);
    drain("probe after a miss");
    expect_reads("probe after a miss", 35'h100, 1);
    expect_reads("probe after a miss", 35'h101, 1);
    if (read_time.exists(35'h101) && read_time.exists(35'h100)) begin
      $display("[%10.3f ns] probe read %0.3f ns after the demand read, %0.3f ns after the group was accepted",
               $realtime, read_time[35'h101] - read_time[35'h100], read_time[35'h101] - group_accepted[2]);
      if (read_time[35'h101] - read_time[35'h100] > PROBE_READ_BOUND * CORE_PERIOD_NS) begin
        fail($sformatf("probe read more than %0d cycles after the demand read", PROBE_READ_BOUND));
      end
    end
    if (walk_releases - walks_before != 1 || install_releases - installs_before != 1) begin
      fail($sformatf("probe after a miss: %0d walk releases and %0d install releases, expected 1 and 1",
                     walk_releases - walks_before, install_releases - installs_before));
    end

    // the probed line now hits, with no further read
    for (int lane = 0; lane < 8; lane++) lines[lane] = 35'h101;
    max_hit_latency = 0;
    lookup(6'd3, lines);
    drain("hit on the probed line");
    expect_reads("hit on the probed line", 35'h101, 1);
    $display("[%10.3f ns] hit on the probed line returned in %0d cycles", $realtime, max_hit_latency);
    if (max_hit_latency > HIT_LATENCY_BOUND) begin
      fail($sformatf("hit on the probed line took %0d cycles", max_hit_latency));
    end

    // a probe for a line in flight is dropped: lines 200 and 201 missing together read
    // 200, 201 and the probe of 202, and line 201 only once
    for (int lane = 0; lane < 8; lane++) lines[lane] = (lane < 4) ? 35'h200 : 35'h201;
    walks_before = walk_releases;
    installs_before = install_releases;
    lookup(6'd4, lines);
    drain("probe of a line in flight");
    expect_reads("probe of a line in flight", 35'h200, 1);
    expect_reads("probe of a line in flight", 35'h201, 1);
    expect_reads("probe of a line in flight", 35'h202, 1);
    if (walk_releases - walks_before != 2 || install_releases - installs_before != 1) begin
      fail($sformatf("probe of a line in flight: %0d walk releases and %0d install releases, expected 2 and 1",
                     walk_releases - walks_before, install_releases - installs_before));
    end

    // an invalidate right behind a miss waits for the probe, and the probed line misses after it
    for (int lane = 0; lane < 8; lane++) lines[lane] = 35'h400;
    lookup(6'd5, lines);
    configure(2'd3, 40'h0);
    drain("invalidate behind a miss");
    expect_reads("invalidate behind a miss", 35'h401, 1);
    for (int lane = 0; lane < 8; lane++) lines[lane] = 35'h401;
    lookup(6'd6, lines);
    drain("miss after the invalidate");
    expect_reads("miss after the invalidate", 35'h401, 2);

    $display("[%10.3f ns] %0d reads, %0d beats, %0d probe claims, %0d walk releases, %0d install releases",
             $realtime, reads, beats, probe_claims, walk_releases, install_releases);
    if (failures == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", failures);
    end
    $finish;
  end

endmodule
