// Reset test from an unknown start

`timescale 1ns/1ps

module glb_reset_tb;

  localparam real CORE_HALF = 0.5;
  localparam real FABRIC_HALF = 0.6665;
  localparam int  READ_LATENCY = 6;
  localparam bit [39:0] BASE = 40'h12_3400_0000;
  localparam bit [31:0] SEED = 32'h0000_5a5a;
  // Reads of lines with this address bit set get an error response.
  localparam int  ERROR_BIT = 20;
  localparam real TIME_LIMIT = 20000.0;
  localparam real SETTLE = 0.1;
  // Both domains leave the reset within 20 ns of the port and clear the tags in 64 cycles, so idx_ready must
  // be high well within this many core cycles of the last release.
  localparam int  READY_LIMIT = 200;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;

  // Every input starts unknown, as at power-on, until the first drive below.
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         idx_valid;
  logic         idx_ready;
  logic         idx_type;
  logic [5:0]   idx_tag;
  logic [255:0] idx_index;
  logic         res_valid;
  logic         res_ready;
  logic [5:0]   res_tag;
  logic [7:0]   res_mask;
  logic [255:0] res_data;
  logic         res_error;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [5:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [5:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  glb dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  // handshake flops without a reset, forced to a random start only with +start_known
  `define GLB_DUT dut
  `include "reset_flops.svh"

  glb_reset_start start (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk)
  );

  // control outputs: never unknown once the reset has acted in their domain
  localparam int OUTPUTS = 5;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{"idx_ready", "res_valid", "res_error", "m_axi_arvalid", "m_axi_rready"};

  logic armed = 1'b0;
  logic core_armed = 1'b0;
  logic fabric_armed = 1'b0;
  int   errors = 0;
  int   unknown_reports = 0;
  bit   [OUTPUTS-1:0] unknown = '0;
  real  unknown_since [OUTPUTS];

  // Bit i is set while output i is checked and unknown.
  function automatic bit [OUTPUTS-1:0] unknown_now();
    logic [OUTPUTS-1:0] value;
    bit   [OUTPUTS-1:0] checked;
    value = {m_axi_rready, m_axi_arvalid, res_error, res_valid, idx_ready};
    checked = {{2{fabric_armed === 1'b1}}, {3{core_armed === 1'b1}}};
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_now[index] = checked[index] && $isunknown(value[index]);
    end
  endfunction

  function automatic string output_list(bit [OUTPUTS-1:0] outputs);
    string text = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      if (outputs[index]) text = {text, text == "" ? "" : " ", OUTPUT_NAMES[index]};
    end
    return text;
  endfunction

  // Log each output that turned unknown or known again since the last call.
  function automatic void note_unknown();
    bit [OUTPUTS-1:0] now;
    bit [OUTPUTS-1:0] turned;
    now = unknown_now();
    turned = now & ~unknown;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (turned[index]) unknown_since[index] = $realtime;
      if (unknown[index] && !now[index]) begin
        $display("reset: %s known again at %0.3f ns, unknown from %0.3f ns", OUTPUT_NAMES[index], $realtime,
                 unknown_since[index]);
      end
    end
    if (turned != '0) begin
      errors++;
      if (unknown_reports++ < 10) begin
        $error("reset: unknown control output at %0.3f ns: %s", $realtime, output_list(turned));
      end
    end
    unknown = now;
  endfunction

  // The deferred check sees each time step's final values, so a glitch within a step is not reported.
  always @(core_armed, fabric_armed, idx_ready, res_valid, res_error, m_axi_arvalid, m_axi_rready) begin
    assert #0 (unknown_now() == unknown)
    else note_unknown();
  end

  // End the run with what is still unknown and the verdict. A run ended without a pass line fails.
  bit ended = 1'b0;

  function automatic void end_run(string passed);
    if (ended) return;
    ended = 1'b1;
    note_unknown();
    if (!core_armed || !fabric_armed) begin
      $error("reset: control outputs never checked, core_clk %s, fabric_clk %s", core_armed ? "armed" : "not armed",
             fabric_armed ? "armed" : "not armed");
      errors++;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        $error("reset: %s unknown from %0.3f ns to the end of the run at %0.3f ns", OUTPUT_NAMES[index],
               unknown_since[index], $realtime);
      end
    end
    if (errors == 0 && passed != "") begin
      $display("RESET PASS: %s", passed);
      $finish;
    end
    if (unknown != '0) begin
      $fatal(1, "RESET FAIL: %s unknown to the end of the run at %0.3f ns, %0d errors", output_list(unknown), $realtime,
             errors);
    end
    $fatal(1, "RESET FAIL: %0d errors", errors);
  endfunction

  // memory: answer each read in order after a fixed latency
  typedef struct packed {
    bit [5:0]  id;
    bit [39:0] address;
    int        due;
  } read_t;

  read_t read_queue [$];
  int    fabric_cycle = 0;
  int    reads = 0;
  int    error_reads = 0;

  function automatic bit [255:0] line_data(bit [39:0] address);
    bit [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32*word +: 32] = address[31:0] + 32'(4 * word);
    end
    return data;
  endfunction

  always @(posedge fabric_clk) begin
    fabric_cycle++;
    if (armed && m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
      read_queue.push_back('{id: m_axi_arid, address: m_axi_araddr, due: fabric_cycle + READ_LATENCY});
      reads++;
    end
    if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1) begin
      void'(read_queue.pop_front());
    end
    #0.1;
    m_axi_arready <= 1'b1;
    if (read_queue.size() > 0 && read_queue[0].due <= fabric_cycle) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rid <= read_queue[0].id;
      m_axi_rdata <= line_data(read_queue[0].address);
      m_axi_rresp <= read_queue[0].address[ERROR_BIT] ? 2'b10 : 2'b00;
      m_axi_rlast <= 1'b1;
    end else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rid <= '0;
      m_axi_rdata <= '0;
      m_axi_rresp <= '0;
      m_axi_rlast <= 1'b0;
    end
  end

  // results: check each lane's element and error flag
  bit [31:0] expected [64][8];
  bit        expected_error [64][8];
  bit [7:0]  returned [64];
  int        lanes_returned = 0;
  int        error_lanes = 0;

  always @(posedge core_clk) begin
    if (armed && res_valid === 1'b1 && res_ready === 1'b1) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (res_mask[lane]) begin
          if (returned[res_tag][lane]) begin
            $error("reset: tag %0d lane %0d returned twice", res_tag, lane);
            errors++;
          end
          if (res_data[32*lane +: 32] !== expected[res_tag][lane] || res_error !== expected_error[res_tag][lane]) begin
            $error("reset: tag %0d lane %0d returned %h error %b, expected %h error %b", res_tag, lane,
                   res_data[32*lane +: 32], res_error, expected[res_tag][lane], expected_error[res_tag][lane]);
            errors++;
          end
          returned[res_tag][lane] = 1'b1;
          lanes_returned++;
          error_lanes += res_error;
        end
      end
    end
  end

  // Send one packet on the index port and wait for its transfer.
  task automatic send(input bit packet_type, input bit [5:0] tag, input bit [255:0] index);
    idx_valid <= 1'b1;
    idx_type <= packet_type;
    idx_tag <= tag;
    idx_index <= index;
    do begin
      @(posedge core_clk);
    end while (idx_ready !== 1'b1);
    #0.1;
    idx_valid <= 1'b0;
    idx_type <= 1'b0;
    idx_tag <= '0;
    idx_index <= '0;
  endtask

  task automatic send_config(input bit [1:0] command, input bit [63:0] operand);
    send(1'b1, 6'd0, {160'd0, operand, 30'd0, command});
  endtask

  // Send a lookup group whose lanes sit on separate lines.
  task automatic send_group(input bit [5:0] tag, input bit [31:0] first, input int stride);
    bit [255:0] index;
    bit [39:0]  address;
    for (int lane = 0; lane < 8; lane++) begin
      index[32*lane +: 32] = first + 32'(stride * lane) + 32'(lane % 8);
      address = BASE + 40'(4) * 40'(index[32*lane +: 32]);
      expected[tag][lane] = address[31:0];
      expected_error[tag][lane] = address[ERROR_BIT];
    end
    returned[tag] = '0;
    send(1'b0, tag, index);
  endtask

  task automatic wait_lanes(input int count);
    while (lanes_returned < count) begin
      @(posedge core_clk);
    end
  endtask

  real asserted_at;
  real armed_at;
  bit  known_start;
  string start_text;

  initial begin
    // Leave every input unknown for a few cycles. With +start_known the handshake flops hold a random start
    // meanwhile, as the unknown ports would otherwise reach them, and run from the edge after the ports are driven.
    known_start = $test$plusargs("start_known");
    if (known_start) begin
      start.power_up();
      start_text = "from a known start of the handshake flops";
    end else begin
      start_text = "from an unknown start";
    end
    #(3.0);

    // See that the unknown start holds, or the run would prove nothing about it.
    if (!known_start) begin
      $display("reset start: none forced, core_rst_n handshake %s, fabric_rst_n handshake %s",
               start.state_text(1'b0, start.flops_now(1'b0)), start.state_text(1'b1, start.flops_now(1'b1)));
      if (start.flops_now(1'b0) !== 'x || start.flops_now(1'b1) !== 'x) begin
        $error("reset: handshake flops known at %0.3f ns although none was forced", $realtime);
        errors++;
      end
    end
    $display("reset: control outputs before the reset, idx_ready %b res_valid %b res_error %b m_axi_arvalid %b m_axi_rready %b",
             idx_ready, res_valid, res_error, m_axi_arvalid, m_axi_rready);
    asserted_at = $realtime;
    $display("reset: both resets asserted at %0.3f ns, %s", asserted_at, start_text);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    idx_valid = 1'b0;
    idx_type = 1'b0;
    idx_tag = '0;
    idx_index = '0;
    res_ready = 1'b1;
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    if (known_start) start.end_hold();

    // Each domain's handshake outputs fall just after its assertion edge, the second edge of its clock after the fall.
    // The request takes the reset at the first edge and the root takes the request at the second.
    fork
      begin
        repeat (2) @(posedge core_clk);
        #(SETTLE);
        core_armed = 1'b1;
        $display("reset: core_clk control outputs checked from %0.3f ns", $realtime);
      end
      begin
        repeat (2) @(posedge fabric_clk);
        #(SETTLE);
        fabric_armed = 1'b1;
        $display("reset: fabric_clk control outputs checked from %0.3f ns", $realtime);
      end
    join
    armed = 1'b1;
    armed_at = $realtime;

    // release each reset away from the other clock's edges
    repeat (20) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    $display("reset: core reset released at %0.3f ns", $realtime);
    repeat (3) @(posedge fabric_clk);
    #0.2;
    fabric_rst_n = 1'b1;
    $display("reset: fabric reset released at %0.3f ns", $realtime);

    // idle until the tags are cleared
    for (int cycle = 0; idx_ready !== 1'b1; cycle++) begin
      if (cycle == READY_LIMIT) begin
        $error("reset: idx_ready %b, not high %0d core cycles after the last release", idx_ready, READY_LIMIT);
        errors++;
        end_run("");
      end
      @(posedge core_clk);
    end
    $display("reset: idx_ready high at %0.3f ns", $realtime);
    repeat (10) @(posedge core_clk);
    #0.1;

    // configure, then a group of misses, the same group again, and a group with error responses
    send_config(2'd0, {24'd0, BASE});
    send_config(2'd1, {32'd0, SEED});
    send_group(6'd1, 32'h0000_1000, 64);
    wait_lanes(8);
    $display("reset: group 1 returned at %0.3f ns after %0d reads", $realtime, reads);
    send_group(6'd2, 32'h0000_1000, 64);
    wait_lanes(16);
    $display("reset: group 2 returned at %0.3f ns after %0d reads", $realtime, reads);
    send_group(6'd3, 32'h0004_0000, 8);
    wait_lanes(24);
    $display("reset: group 3 returned at %0.3f ns after %0d reads, %0d lanes with error", $realtime, reads,
             error_lanes);
    repeat (50) @(posedge core_clk);

    if (error_lanes != 8) begin
      $error("reset: %0d lanes returned with error, expected 8", error_lanes);
      errors++;
    end
    end_run($sformatf("%0d lanes in 3 groups, %0d reads, no unknown control output from %0.3f ns, %s",
                      lanes_returned, reads, armed_at, start_text));
  end

  // watchdog
  initial begin
    #(TIME_LIMIT);
    $error("reset: time limit, %0d lanes of 24 returned by %0.1f ns", lanes_returned, TIME_LIMIT);
    errors++;
    end_run("");
  end

endmodule
