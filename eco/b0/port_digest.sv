// Port digest of a testbench run

module glb_port_digest;

  localparam int PORT_BITS = 1024;
  localparam int REPORT_EDGES = 2000;

  glb_tb bench ();

  logic [PORT_BITS-1:0] ports;
  logic [63:0] digest = '0;
  longint core_edges = 0;
  longint fabric_edges = 0;

  // every port of the device, inputs and outputs
  assign ports = PORT_BITS'({
    bench.core_rst_n, bench.fabric_rst_n, bench.test_mode, bench.scan_en, bench.scan_in, bench.scan_out,
    bench.idx_valid, bench.idx_ready, bench.idx_type, bench.idx_tag, bench.idx_index,
    bench.res_valid, bench.res_ready, bench.res_tag, bench.res_mask, bench.res_data, bench.res_error,
    bench.m_axi_arvalid, bench.m_axi_arready, bench.m_axi_arid, bench.m_axi_araddr, bench.m_axi_arlen,
    bench.m_axi_arsize, bench.m_axi_arburst,
    bench.m_axi_rvalid, bench.m_axi_rready, bench.m_axi_rid, bench.m_axi_rdata, bench.m_axi_rresp,
    bench.m_axi_rlast
  });

  // Fold the ports into the digest word by word. An unknown bit makes the digest unknown.
  function automatic logic [63:0] fold(input logic [63:0] value, input logic [PORT_BITS-1:0] sample);
    logic [63:0] next;
    next = value;
    for (int word = 0; word < PORT_BITS / 64; word++) begin
      next = {next[50:0], next[63:51]} ^ sample[64*word +: 64];
      next = next + 64'h9e37_79b9_7f4a_7c15;
    end
    return next;
  endfunction

  // Sample at every edge of both clocks once the testbench judges the ports. The outputs are undefined until the
  // assertion edge of each reset, which comes after both resets fall at the start of a run.
  always @(posedge bench.core_clk) begin
    if (bench.checks_armed) begin
      digest = fold(digest ^ 64'h1, ports);
    end
    core_edges++;
    if (core_edges % REPORT_EDGES == 0) begin
      $display("DIGEST core edge %0d: %016h", core_edges, digest);
    end
  end

  always @(posedge bench.fabric_clk) begin
    if (bench.checks_armed) begin
      digest = fold(digest ^ 64'h2, ports);
    end
    fabric_edges++;
  end

  final begin
    $display("DIGEST end after %0d core and %0d fabric edges: %016h", core_edges, fabric_edges, digest);
  end

endmodule
