// Gather line buffer top

module glb
  import glb_pkg::*;
(
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // index input
  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic         idx_type,
  input  logic [5:0]   idx_tag,
  input  logic [255:0] idx_index,

  // result output
  output logic         res_valid,
  input  logic         res_ready,
  output logic [5:0]   res_tag,
  output logic [7:0]   res_mask,
  output logic [255:0] res_data,
  output logic         res_error,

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
  input  logic         m_axi_rlast
);

  // Scan chains are stitched in the layout, so the RTL leaves them open.
  assign scan_out = '0;

  assign idx_ready = 1'b0;
  assign res_valid = 1'b0;
  assign res_tag = '0;
  assign res_mask = '0;
  assign res_data = '0;
  assign res_error = 1'b0;
  assign m_axi_arvalid = 1'b0;
  assign m_axi_arid = '0;
  assign m_axi_araddr = '0;
  assign m_axi_arlen = '0;
  assign m_axi_arsize = '0;
  assign m_axi_arburst = '0;
  assign m_axi_rready = 1'b0;

endmodule
