// Chain walk

module glb_walk
  import glb_pkg::*;
(
  // clock, reset and test
  input  logic                                          clk,
  input  logic                                          core_rst,
  input  logic                                          scan_en,

  // fill buffer state
  input  logic [FILL_BUFFERS-1:0]                       buffer_installed,
  input  logic [FILL_BUFFERS-1:0][BANK_BITS-1:0]        buffer_bank,
  input  logic [FILL_BUFFERS-1:0][ENTRY_BITS-1:0]       buffer_entry,
  input  logic [FILL_BUFFERS-1:0]                       buffer_error,

  // line of the buffer being walked
  output logic [FILL_BUFFER_BITS-1:0]                   walk_buffer,
  input  logic [LINE_DATA_BITS-1:0]                     walk_line,

  // chain state from the link unit
  input  logic [BANKS-1:0][INFLIGHT_PER_BANK-1:0]       pending_zero,
  output logic [BANK_BITS-1:0]                          head_bank,
  output logic [ENTRY_BITS-1:0]                         head_entry,
  input  logic [RECORD_BITS-1:0]                        head_record,

  // link memory read port
  output logic                                          link_read_enable,
  output logic [RECORD_BITS-1:0]                        link_read_address,
  input  logic [63:0]                                   link_read_data,

  // result slot reserved for each walk beat
  input  logic                                          walk_slot_ok,
  output logic                                          walk_slot_take,

  // walk beat toward the result unit
  output logic                                          walk_valid,
  input  logic                                          walk_taken,
  output logic [GROUP_TAG_BITS-1:0]                     walk_tag,
  output logic [LANES-1:0]                              walk_mask,
  output logic [LINE_DATA_BITS-1:0]                     walk_data,
  output logic                                          walk_error,
  output logic                                          hole_request,

  // walked records, record credit return
  output logic                                          record_walked,
  output logic [RECORD_BITS-1:0]                        walked_record,

  // end of walk: entry and buffer release
  output logic [BANKS-1:0]                              release_valid,
  output logic [ENTRY_BITS-1:0]                         release_entry,
  output logic                                          release_buffer_valid,
  output logic [FILL_BUFFER_BITS-1:0]                   release_buffer
);

endmodule
