// In-flight entries of one bank

module glb_inflight
  import glb_pkg::*;
(
  // clock, resets and test
  input  logic                                          clk,
  input  logic                                          core_rst,
  input  logic                                          fabric_rst_core,
  input  logic                                          scan_en,

  // allocation and install from stage C
  input  logic                                          alloc_valid,
  input  logic [ENTRY_BITS-1:0]                         alloc_entry,
  input  logic [LINE_BITS-1:0]                          alloc_line,
  input  logic                                          install_valid,
  input  logic [ENTRY_BITS-1:0]                         install_entry,

  // entry state toward the stage C search
  output logic [INFLIGHT_PER_BANK-1:0][LINE_BITS-1:0]   entry_line,
  output logic [INFLIGHT_PER_BANK-1:0]                  entry_open,
  output logic [INFLIGHT_PER_BANK-1:0]                  entry_free,

  // read request offer
  output logic                                          request_valid,
  output logic [ENTRY_BITS-1:0]                         request_entry,
  output logic [LINE_BITS-1:0]                          request_line,
  input  logic                                          request_taken,

  // fill and walk events
  input  logic                                          pop_valid,
  input  logic [ENTRY_BITS-1:0]                         pop_entry,
  input  logic                                          release_valid,
  input  logic [ENTRY_BITS-1:0]                         release_entry,

  // entry credit return
  output logic                                          entry_release
);

endmodule
