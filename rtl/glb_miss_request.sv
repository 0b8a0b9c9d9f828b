// Miss request select

module glb_miss_request
  import glb_pkg::*;
(
  // clock and resets
  input  logic                                          clk,
  input  logic                                          core_rst,
  input  logic                                          fabric_rst_core,

  // read request offers from the banks
  input  logic [BANKS-1:0]                              request_valid,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]              request_entry,
  input  logic [BANKS-1:0][LINE_BITS-1:0]               request_line,
  output logic [BANKS-1:0]                              request_taken,

  // push into the read address FIFO
  output logic                                          ar_push_valid,
  input  logic                                          ar_push_ready,
  output logic [AXI_ID_BITS-1:0]                        ar_push_id,
  output logic [LINE_BITS-1:0]                          ar_push_line
);

endmodule
