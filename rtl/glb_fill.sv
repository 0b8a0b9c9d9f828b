// Fill buffers and install slot

module glb_fill
  import glb_pkg::*;
(
  // clock, resets and test
  input  logic                                          clk,
  input  logic                                          core_rst,
  input  logic                                          fabric_rst_core,
  input  logic                                          scan_en,

  // R beats from the memory side
  input  logic                                          r_pop_valid,
  output logic                                          r_pop_ready,
  input  logic [AXI_ID_BITS-1:0]                        r_pop_id,
  input  logic [LINE_DATA_BITS-1:0]                     r_pop_data,
  input  logic                                          r_pop_error,

  // pop events toward the banks' entries
  output logic [BANKS-1:0]                              pop_valid,
  output logic [ENTRY_BITS-1:0]                         pop_entry,

  // install slot in each bank
  input  logic [BANKS-1:0]                              slot_free,
  output logic [BANKS-1:0]                              fill_grant,
  output logic [BANKS-1:0][ENTRY_BITS-1:0]              fill_entry,
  output logic [BANKS-1:0]                              fill_error,
  output logic [LINE_DATA_BITS-1:0]                     install_data,
  output logic                                          hole_request,

  // buffer state toward the walk
  output logic [FILL_BUFFERS-1:0]                       buffer_installed,
  output logic [FILL_BUFFERS-1:0][BANK_BITS-1:0]        buffer_bank,
  output logic [FILL_BUFFERS-1:0][ENTRY_BITS-1:0]       buffer_entry,
  output logic [FILL_BUFFERS-1:0]                       buffer_error,

  // line of the buffer being walked, buffer release
  input  logic [FILL_BUFFER_BITS-1:0]                   walk_buffer,
  output logic [LINE_DATA_BITS-1:0]                     walk_line,
  input  logic                                          release_buffer_valid,
  input  logic [FILL_BUFFER_BITS-1:0]                   release_buffer
);

endmodule
