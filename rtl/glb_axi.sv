// AXI read manager

module glb_axi (
  // core side
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         fabric_rst_core,
  input  logic         ar_push_valid,
  output logic         ar_push_ready,
  input  logic [5:0]   ar_push_id,
  input  logic [34:0]  ar_push_line,
  output logic         r_pop_valid,
  input  logic         r_pop_ready,
  output logic [5:0]   r_pop_id,
  output logic [255:0] r_pop_data,
  output logic         r_pop_error,

  // fabric side
  input  logic         fabric_clk,
  input  logic         fabric_rst,
  input  logic         core_rst_fabric,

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
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // test
  input  logic         scan_en
);

  logic         core_fifo_reset;
  logic         fabric_fifo_reset;
  logic         ar_pop_valid;
  logic         ar_pop_ready;
  logic [40:0]  ar_pop_data;
  logic         r_push_valid;
  logic         r_push_ready;
  logic [5:0]   r_push_id;
  logic [255:0] r_push_data;
  logic         r_push_error;
  logic [262:0] r_pop_word;

  // Reset both halves of each FIFO on either reset, so the pointers stay in step.
  assign core_fifo_reset = core_rst || fabric_rst_core;
  assign fabric_fifo_reset = fabric_rst || core_rst_fabric;

  // read requests into the fabric domain
  glb_async_fifo #(
    .WIDTH (41),
    .DEPTH (8)
  ) u_ar_fifo (
    .write_clk   (core_clk),
    .write_reset (core_fifo_reset),
    .push_valid  (ar_push_valid),
    .push_ready  (ar_push_ready),
    .push_data   ({ar_push_id, ar_push_line}),
    .read_clk    (fabric_clk),
    .read_reset  (fabric_fifo_reset),
    .pop_valid   (ar_pop_valid),
    .pop_ready   (ar_pop_ready),
    .pop_data    (ar_pop_data),
    .scan_en     (scan_en)
  );

  // address and response channels
  glb_axi_fabric u_fabric (
    .fabric_clk           (fabric_clk),
    .fabric_rst           (fabric_rst),
    .core_rst_fabric      (core_rst_fabric),
    .ar_pop_valid         (ar_pop_valid),
    .ar_pop_ready         (ar_pop_ready),
    .ar_pop_id            (ar_pop_data[40:35]),
    .ar_pop_line          (ar_pop_data[34:0]),
    .r_push_valid         (r_push_valid),
    .r_push_ready         (r_push_ready),
    .r_push_id            (r_push_id),
    .r_push_data          (r_push_data),
    .r_push_error         (r_push_error),
    .m_axi_arvalid        (m_axi_arvalid),
    .m_axi_arready        (m_axi_arready),
    .m_axi_arid           (m_axi_arid),
    .m_axi_araddr         (m_axi_araddr),
    .m_axi_arlen          (m_axi_arlen),
    .m_axi_arsize         (m_axi_arsize),
    .m_axi_arburst        (m_axi_arburst),
    .m_axi_rvalid         (m_axi_rvalid),
    .m_axi_rready         (m_axi_rready),
    .m_axi_rid            (m_axi_rid),
    .m_axi_rdata          (m_axi_rdata),
    .m_axi_rresp          (m_axi_rresp),
    .m_axi_rlast          (m_axi_rlast)
  );

  // read responses into the core domain
  glb_async_fifo #(
    .WIDTH (263),
    .DEPTH (8)
  ) u_r_fifo (
    .write_clk   (fabric_clk),
    .write_reset (fabric_fifo_reset),
    .push_valid  (r_push_valid),
    .push_ready  (r_push_ready),
    .push_data   ({r_push_error, r_push_id, r_push_data}),
    .read_clk    (core_clk),
    .read_reset  (core_fifo_reset),
    .pop_valid   (r_pop_valid),
    .pop_ready   (r_pop_ready),
    .pop_data    (r_pop_word),
    .scan_en     (scan_en)
  );

  assign r_pop_error = r_pop_word[262];
  assign r_pop_id = r_pop_word[261:256];
  assign r_pop_data = r_pop_word[255:0];

endmodule
