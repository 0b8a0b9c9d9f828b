// AXI read manager, fabric side

module glb_axi_fabric (
  input  logic         fabric_clk,
  input  logic         fabric_rst,
  input  logic         core_rst_fabric,

  // requests from the AR FIFO
  input  logic         ar_pop_valid,
  output logic         ar_pop_ready,
  input  logic [5:0]   ar_pop_id,
  input  logic [34:0]  ar_pop_line,

  // responses into the R FIFO
  output logic         r_push_valid,
  input  logic         r_push_ready,
  output logic [5:0]   r_push_id,
  output logic [255:0] r_push_data,
  output logic         r_push_error,

  // AXI4 read address channel
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [5:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,

  // AXI4 read data channel
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [5:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  // Single-beat reads make rlast redundant, and rresp[0] only tells EXOKAY from OKAY.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic        ar_valid;
  logic [5:0]  ar_id;
  logic [34:0] ar_line;
  logic        ar_load;
  logic        ar_accept;
  logic        r_accept;
  logic        discarding;
  logic        discard_held;
  logic [6:0]  outstanding;
  logic [6:0]  outstanding_next;

  // Beats of reads issued before a core reset are taken and dropped until none is left.
  assign discarding = discard_held || core_rst_fabric;

  // load the address register from the FIFO
  assign ar_pop_ready = !fabric_rst && !discarding && (!ar_valid || m_axi_arready);
  assign ar_load = ar_pop_valid && ar_pop_ready;
  assign ar_accept = m_axi_arvalid && m_axi_arready;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      ar_valid <= 1'b0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
    end else if (ar_accept) begin
      ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (ar_load) begin
      ar_id <= ar_pop_id;
      ar_line <= ar_pop_line;
    end
  end

  // Withdraw the valid from the edge at which the reset is seen, one edge before the reset
  // clears the address register, and gate every field with the valid.
  assign m_axi_arvalid = ar_valid && !fabric_rst;
  assign m_axi_arid = ar_id & {6{m_axi_arvalid}};
  assign m_axi_araddr = {ar_line & {35{m_axi_arvalid}}, 5'b00000};
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = {m_axi_arvalid, 1'b0, m_axi_arvalid};
  assign m_axi_arburst = {1'b0, m_axi_arvalid};

  // pass responses on, or drop them
  assign m_axi_rready = !fabric_rst && (discarding || r_push_ready);
  assign r_accept = m_axi_rvalid && m_axi_rready;
  assign r_push_valid = m_axi_rvalid && !discarding;
  assign r_push_id = m_axi_rid;
  assign r_push_data = m_axi_rdata;
  assign r_push_error = m_axi_rresp[1];

  // Count a read from its load into the address register, so that one still waiting there is drained too.
  always_comb begin
    outstanding_next = outstanding;
    if (ar_load && !r_accept) begin
      outstanding_next = outstanding + 1'b1;
    end else if (r_accept && !ar_load) begin
      outstanding_next = outstanding - 1'b1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // hold the drain until the last earlier read returns
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      discard_held <= 1'b0;
    end else begin
      discard_held <= discarding && (outstanding_next != '0);
    end
  end

endmodule
